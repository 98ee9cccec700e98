#!/bin/bash
# Formal check of mutant 26: the proof must pass, byte 3 must fail, and the cover must be reached.
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${FORMAL_WORK:-$root/build/formal}
export TMPDIR=/tmp
mkdir -p "$work"
cd "$root"

for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2; do
  if ! command -v "$tool" > /dev/null; then
    echo "formal: $tool is not installed"
    echo "formal: FAIL"
    exit 1
  fi
done

status=0

# run TASK, whose verdict must be EXPECTED
run() {
  local task=$1 expected=$2
  local start=$SECONDS
  local log=$work/$task.log
  sby -f -d "$work/$task" tests/formal/emitter_mutant26.sby "$task" > "$log" 2>&1
  local verdict
  verdict=$(cut -d' ' -f1 "$work/$task/status" 2>/dev/null)
  echo "$task: ${verdict:-no verdict} after $((SECONDS - start)) s, expected $expected"
  grep -E 'summary: +(failed assertion|reached cover)' "$log" | sed 's/^.*summary: */  /'
  if [ "$verdict" != "$expected" ]; then
    echo "$task: FAIL, see $log"
    return 1
  fi
}

# The mutant: no port differs
run byte4 PASS || status=1

# The same flip in byte 3 reaches a kept shot. Only a failure of the miter's own shot
# comparison counts, not one of the emitter's assertions.
if run byte3 FAIL; then
  if ! grep -qE 'summary: +failed assertion .* at emitter_miter\.sv:' "$work/byte3.log"; then
    echo "byte3: FAIL, the failed assertion is not the miter's, see $work/byte3.log"
    status=1
  fi
else
  status=1
fi

# A flipped byte 4 does reach bank 1, in a row of a cell with no slot 4
run reach PASS || status=1

if [ $status -eq 0 ]; then
  echo "formal: PASS"
else
  echo "formal: FAIL"
fi
exit $status
