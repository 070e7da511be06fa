#!/bin/sh
# Judges the stand-in run of the campaign: every copy completes, the triplicated registers mask their
# upsets, and an upset of the looped-back scene words changes pixels of one line only.
log=$1
status=0
fail() { echo "FAIL fault-standin: $1"; status=1; }

grep -q "^INJECTIONS" "$log" || fail "no injection report in $log"
grep -q "did not complete" "$log" && fail "a copy did not complete"
grep -q "^FAIL tmr  *single" "$log" && fail "a single upset of a triplicated register changed the output"
grep -Eq "^pass unprotected +single +standin.loopback .* lines [1-9][0-9]* pixels [1-9]" "$log" \
  || fail "no upset of the loopback words reached a pixel"
grep -q "^FAIL unprotected" "$log" && fail "an upset of the loopback words spoilt more than one line"
[ "$status" = 0 ] && echo "PASS fault-standin: copies complete, TMR upsets masked, loopback upsets confined to a line"
exit $status
