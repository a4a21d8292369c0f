# The top's landing rule must refuse a partition whose supply pin shapes stand off centre, and one
# without supply pins on M6 (make test-pdn-landings).
read_lef $::env(TEST_TECH_LEF)
read_lef $::env(TEST_LEF)
source $::env(TEST_RULE)
set failed 0
foreach {cell expected} {off_centre {stand 1.080 and 5.000 um from its edges} no_m6 {has no supply pin shape on M6}} {
  if {![catch {pdn_partition_landings $cell 5.4 0.544 0.192} message]} {
    puts "test_pdn_landings: FAIL: the rule took $cell"
    set failed 1
  } elseif {[string first $expected $message] < 0} {
    puts "test_pdn_landings: FAIL: $cell refused for another reason: $message"
    set failed 1
  } else {
    puts "test_pdn_landings: $cell refused: $message"
  }
}
exit $failed
