#!/bin/sh
# Simulator for the project's own checks

# Map the checks' neutral options onto the simulator's own, and keep the rest as source files. A gate-level
# run leaves the cells' timing out and starts from X, as the simulator does by default.
set -e
options=""
while [ $# -gt 0 ]; do
  case "$1" in
    --top) options="$options --top $2"; shift 2 ;;
    --define) options="$options +define+$2"; shift 2 ;;
    --include) options="$options +incdir+$2"; shift 2 ;;
    --seed) options="$options --seed $2"; shift 2 ;;
    --gates) options="$options -nospecify"; shift ;;
    --) shift; break ;;
    -*) echo "simulate.sh: unknown option $1" >&2; exit 2 ;;
    *) break ;;
  esac
done
exec poppy sim --threads "${THREADS:-4}" $options "$@"
