#!/bin/bash
# Model-check the dose cache protocol with Rumur, and show that each planted fault is caught.
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_WORK:-$root/build/murphi}
limit=${MODEL_LIMIT:-300}
threads=4
mkdir -p "$work"

if ! command -v rumur > /dev/null; then
  if ! apt-cache show rumur > /dev/null 2>&1; then
    apt-get update
  fi
  apt-get install -y rumur || exit 1
fi

status=0

# build MODEL_FILE into NAME, with PLANT set to VALUE
build() {
  local source=$1 name=$2 plant=$3 threads=$4
  sed -e "s/^  PLANT: 0;/  PLANT: $plant;/" "$source" > "$work/$name.m"
  if ! grep -q "^  PLANT: $plant;" "$work/$name.m"; then
    echo "$name: no PLANT constant in $source"
    return 1
  fi
  rumur --threads "$threads" --output "$work/$name.c" "$work/$name.m" > "$work/$name.rumur.log" 2>&1 \
    && gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.gcc.log" 2>&1
}

# run NAME under the time limit; the verifier exits non-zero when it finds an error
verify() {
  local name=$1
  local start=$SECONDS
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
  local code=$?
  echo "$name: exit $code after $((SECONDS - start)) s, $(grep -E '^\s+[0-9]+ states' "$work/$name.log" | tail -1 | sed 's/^\s*//')"
  return $code
}

# The clean models must pass.
for model in cache_messages lookup_pipeline; do
  if ! build "$here/$model.m" "$model" 0 "$threads"; then
    echo "$model: build failed, see $work/$model.*.log"
    status=1
    continue
  fi
  verify "$model"
  code=$?
  if [ $code -eq 124 ]; then
    echo "$model: FAIL, ran past $limit s"
    status=1
  elif [ $code -ne 0 ] || ! grep -q "No error found" "$work/$model.log"; then
    echo "$model: FAIL, see $work/$model.log"
    status=1
  else
    echo "$model: pass"
  fi
done

# Each planted fault must give its counterexample. One thread keeps the trace the shortest.
while read -r model plant expected; do
  name=${model}_plant$plant
  if ! build "$here/$model.m" "$name" "$plant" 1; then
    echo "$name: build failed, see $work/$name.*.log"
    status=1
    continue
  fi
  verify "$name"
  if grep -q "$expected" "$work/$name.log"; then
    echo "$name: caught ($expected)"
  else
    echo "$name: FAIL, the planted fault was not caught, see $work/$name.log"
    status=1
  fi
done <<'EOF'
cache_messages 1 read of an entry while its fill is in progress
lookup_pipeline 1 decision sees current tags
lookup_pipeline 2 decision sees current tags
lookup_pipeline 3 hit reads an entry while its fill is in progress
EOF

if [ $status -eq 0 ]; then
  echo "model: PASS"
else
  echo "model: FAIL"
fi
exit $status
