#!/usr/bin/env python3
"""Hand-off folder and manifest."""

import argparse
import datetime
import glob
import hashlib
import json
import os
import shutil
import subprocess
import sys
import tomllib

CORNERS = ("slow", "typical", "fast")
SETTLED = ("pass", "n/a")


def log(message):
    print(f"handoff: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def level_files(level, folder, suffix=""):
    """(name in the hand-off, source, kind) of every file of one level; suffix names a grade's own SDC."""
    files = [(f"{level}.gds", f"{folder}/final.gds", "gds"), (f"{level}.lef", f"{folder}/{level}.lef", "view")]
    files += [(f"{level}_{corner}.lib", f"{folder}/{level}_{corner}.lib", "view") for corner in CORNERS]
    files += [(f"{level}.v", f"{folder}/final.v", "layout"), (f"{level}.spef", f"{folder}/final.spef", "layout"),
              (f"{level}.odb", f"{folder}/final.odb", "layout"), (f"{level}.def", f"{folder}/final.def", "layout")]
    files += [(f"{level}_func.sdc", f"constraints/{level}{suffix}_func.sdc", "sdc"),
              (f"{level}_shift.sdc", f"constraints/{level}_shift.sdc", "sdc")]
    # a partition's port budgets, read after its functional constraints
    if level != "iex":
        files.append((f"{level}_budgets.sdc", f"constraints/{level}{suffix}_budgets.sdc", "sdc"))
    files.append(("iex_common.sdc", "constraints/iex_common.sdc", "sdc"))
    return files


def configuration_name(path):
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    return settings.get("name", os.path.splitext(os.path.basename(path))[0])


def commit_state():
    """Commit and state of the working tree, or what kept them from being read."""
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                                 check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        return None, [f"no commit could be read ({error})"]
    if not changed:
        return head, ["working tree clean"]
    lines = [f"working tree NOT clean: {len(changed)} paths differ from the commit, such as"]
    lines += [f"  {line}" for line in changed[:8]]
    return head, lines


def signoff_record(name, folders, hashes):
    """Lines that say whether a sign-off run passed on exactly the files handed over."""
    reports = []
    for folder in folders:
        for path in glob.glob(os.path.join(folder, "*", "report.json")):
            try:
                with open(path) as handle:
                    report = json.load(handle)
            except (OSError, ValueError):
                continue
            if report.get("name") == name:
                reports.append((os.path.getmtime(path), path, report))
    if not reports:
        return False, [f"sign-off: NO run of {name} is on record under {', '.join(folders)}, so this level is "
                       "not signed off"]

    # newest run first; a run counts only if every file it read is unchanged
    reports.sort(reverse=True)
    for written, path, report in reports:
        changed = []
        for source, recorded in sorted(report.get("inputs", {}).items()):
            if source not in hashes:
                hashes[source] = sha256(source) if os.path.isfile(source) else None
            if hashes[source] != recorded:
                changed.append(source)
        if report.get("verdict") == "PASS" and not changed:
            when = datetime.datetime.fromtimestamp(written, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
            return True, [f"sign-off: SIGNOFF PASS of {name} in {path} (signoff {report.get('version')}, "
                          f"{when}); all {len(report.get('inputs', {}))} files that it read, the GDS and DEF "
                          "among them, are unchanged"]

    # no pass on these files: say what the newest run found
    written, path, report = reports[0]
    lines = [f"sign-off: NO passing run of {name} on these files. The newest, {path}, says SIGNOFF "
             f"{report.get('verdict')}"]
    open_checks = [f"{check} ({result.get('status')})" for check, result in report.get("checks", {}).items()
                   if result.get("status") not in SETTLED]
    if open_checks:
        lines.append(f"  checks not passed: {', '.join(open_checks)}")
    changed = [source for source, recorded in sorted(report.get("inputs", {}).items())
               if hashes.get(source) != recorded]
    if changed:
        lines.append(f"  and it read other content than the present one of {len(changed)} files, such as "
                     f"{', '.join(changed[:4])}")
    return False, lines


def own_checks_record(path):
    if not path or not os.path.exists(path):
        return [f"own checks: NO record of make signoff's own checks ({path or 'none given'})"]
    with open(path) as handle:
        verdicts = [line.strip() for line in handle if line.startswith("own-checks: all") or
                    line.startswith("own-checks: FAILED")]
    written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    if not verdicts:
        return [f"own checks: {path} ends without a verdict"]
    return [f"own checks: {verdicts[-1]} ({path}, {written:%Y-%m-%d %H:%M UTC}; the log records no file "
            "hashes, so it is tied to these files by its date alone)"]


def main():
    parser = argparse.ArgumentParser(description="Copy each level's views into the hand-off folder and list them.")
    parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("REVISION", "LEVEL", "FOLDER", "CONFIG", "SCRIPT"),
                        help="a level's build folder, its sign-off configuration and the layout script that wrote it")
    parser.add_argument("--shared", nargs=3, action="append", default=[], metavar=("REVISION", "LEVEL", "FROM"),
                        help="a level that a revision takes unchanged from another revision")
    parser.add_argument("--sdc-suffix", nargs=2, action="append", default=[], metavar=("REVISION", "SUFFIX"),
                        help="a revision whose functional SDC files carry this suffix, such as a speed grade's")
    parser.add_argument("--runs", action="append", default=[], help="folder of sign-off runs")
    parser.add_argument("--own-checks", nargs=2, action="append", default=[], metavar=("REVISION", "LOG"))
    parser.add_argument("--extra", nargs=3, action="append", default=[], metavar=("NAME", "SOURCE", "WHAT"),
                        help="a file for every revision, copied under common/")
    parser.add_argument("--file", nargs=4, action="append", default=[], metavar=("REVISION", "NAME", "SOURCE", "WHAT"),
                        help="a file of one revision, copied under its folder as NAME")
    args = parser.parse_args()
    runs = args.runs or ["build/signoff"]
    own_logs = dict(args.own_checks)
    suffixes = dict(args.sdc_suffix)

    # every source must be there before anything is copied
    missing = [source for revision, level, folder, config, script in args.level
               for _, source, _ in level_files(level, folder, suffixes.get(revision, ""))
               if not os.path.isfile(source)]
    missing += [config for _, _, _, config, _ in args.level if not os.path.isfile(config)]
    missing += [source for _, source, _ in args.extra if not os.path.isfile(source)]
    missing += [source for _, _, source, _ in args.file if not os.path.isfile(source)]
    if missing:
        for source in missing:
            log(f"FAIL: {source} is missing")
        return 1
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)

    head, tree = commit_state()
    lines = ["# Meionite-IEX hand-off views",
             "# Generated by scripts/handoff_manifest.py (make handoff). Do not edit: run make handoff again.",
             "# Check the copies with: sha256sum -c MANIFEST, from this folder.",
             "#",
             f"# commit: {head or 'unknown'}"] + [f"#   {line}" for line in tree]
    lines += ["#",
              "# Each level has its GDS, LEF, Liberty at the slow, typical and fast corners (the kit's SS, TT and FF",
              "# cells), final netlist, SPEF, layout database and DEF, and its SDC for the functional and the scan",
              "# shift mode with the common file that both source. A partition's port budgets stand in its budgets",
              "# SDC, read after the functional one. The register-file macro has a typical view only,",
              "# which every corner uses, so timing through it is an estimate. The ASAP7 kit has one RC corner (one",
              "# set of layer values in setRC.tcl and one process corner in rcx_patterns.rules), so each level has one",
              "# SPEF, extracted after routing, and it serves the slow, typical and fast corners alike.",
              "# The SDC files source iex_common.sdc from their own folder, and /opt/signoff/sdc.tcl, which is",
              "# installed with the sign-off command and gives at_mean_arrival. The core's integration reads the",
              "# top's own LEF and Liberty (iex.lef, iex_*.lib) of the revision it builds. The folder grade_1066 holds",
              "# the 1066 MHz speed grade of the base revision, with its own functional SDC under the base's name."]

    # copy and hash each level
    hashes = {}
    signed = []
    for revision, level, folder, config, script in args.level:
        target = os.path.join(args.out, revision, level)
        os.makedirs(target)
        log(f"copying {revision}/{level} from {folder}")
        name = configuration_name(config)
        passed, record = signoff_record(name, runs, hashes)
        signed.append((f"{revision}/{level}", passed))
        lines += ["#", f"# {revision}/{level}, from {folder}, judged by {config}",
                  f"#   GDS: the routed DEF merged with the cells' layouts by flow/common/merge_gds.py",
                  f"#   LEF and Liberty: flow/common/abstract.tcl, one corner a session",
                  f"#   netlist, SPEF, database and DEF: {script}",
                  f"#   SDC: constraints/, written by hand"]
        lines += [f"#   {line}" for line in record]
        if revision in own_logs:
            lines += [f"#   {line}" for line in own_checks_record(own_logs[revision])]
        for handed, source, _ in level_files(level, folder, suffixes.get(revision, "")):
            copy = os.path.join(target, handed)
            shutil.copyfile(source, copy)
            digest = sha256(copy)
            if source in hashes and hashes[source] not in (None, digest):
                log(f"FAIL: {source} changed while it was copied")
                return 1
            hashes[source] = digest
            lines.append(f"{digest}  {revision}/{level}/{handed}")

    # levels that a revision shares with another
    for revision, level, source_revision in args.shared:
        origin = os.path.join(args.out, source_revision, level)
        if not os.path.isdir(origin):
            log(f"FAIL: {source_revision}/{level} is not in the hand-off, so {revision} cannot share it")
            return 1
        os.makedirs(os.path.join(args.out, revision), exist_ok=True)
        os.symlink(os.path.join("..", source_revision, level), os.path.join(args.out, revision, level))
        log(f"linking {revision}/{level} to {source_revision}/{level}")
        lines += ["#", f"# {revision}/{level} is a link to {source_revision}/{level}: both revisions rest on the same",
                  f"# {level} build, so its files are listed once, under {source_revision}."]

    # files of one revision beside its levels
    for revision, name, source, what in args.file:
        copy = os.path.join(args.out, revision, name)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(source, copy)
        log(f"copying {revision}/{name} from {source}")
        lines += ["#", f"# {revision}/{name}: {what}, from {source}", f"{sha256(copy)}  {revision}/{name}"]

    # files for every revision
    if args.extra:
        lines += ["#", "# common: files for every revision"]
        os.makedirs(os.path.join(args.out, "common"))
    for name, source, what in args.extra:
        copy = os.path.join(args.out, "common", name)
        shutil.copyfile(source, copy)
        log(f"copying common/{name} from {source}")
        lines += [f"#   {name}: {what}, from {source}", f"{sha256(copy)}  common/{name}"]

    # summary
    lines += ["#", "# summary"]
    for where, passed in signed:
        lines.append(f"#   {where}: {'signed off (SIGNOFF PASS on these files)' if passed else 'NOT signed off'}")
    with open(os.path.join(args.out, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"{sum(1 for line in lines if not line.startswith('#'))} files in {args.out}, listed in "
        f"{os.path.join(args.out, 'MANIFEST')}")
    for where, passed in signed:
        log(f"{where}: {'signed off' if passed else 'NOT signed off'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
