#!/usr/bin/env bash
set -u

name=""
top=""
out=""
sources="."
miss=""
miss_cause=""
expect=""
bad=""
plusargs=()
replaced=()
mutated=()

while [ $# -gt 0 ]; do
  case $1 in
    --name) name=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --sources) sources=$2; shift 2 ;;
    --miss) miss=$2; miss_cause=$3; shift 3 ;;
    --expect) bad=$2; expect=$3; shift 3 ;;
    --replace) replaced+=("$2" "$3"); shift 3 ;;
    --mutate) mutated+=("$2" "$3"); shift 3 ;;
    +*) plusargs+=("$1"); shift ;;
    *) echo "run_bench.sh: unknown argument $1"; exit 2 ;;
  esac
done

if [ -n "$expect" ]; then
  prefix="test-unit-benches: $name"
else
  prefix="unit-bench: $name"
fi

fail() {
  echo "$prefix FAIL ($1)"
  exit 1
}

for variable in UNIT_SIM UNIT_VERILATOR UNIT_TIMEOUT; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
[ -n "$name" ] && [ -n "$top" ] && [ -n "$out" ] || fail "--name, --top and --out are required"
list=tests/unit/${top%_tb}.f
[ -f "$list" ] || fail "no file list $list"

rm -rf "$out"
mkdir -p "$out/bad"

# file list on the chosen sources
while read -r file; do
  [ -n "$file" ] || continue
  case $file in
    rtl/* | tb/*) [ "$sources" = "." ] || file=$sources/$file ;;
  esac
  echo "$file"
done < "$list" > "$out/files.f"

while read -r file; do
  [ -f "$file" ] || fail "$file of $list is missing"
done < "$out/files.f"

# bad inputs: a file swapped for another, or a copy with one line changed
entry_of() {
  case $1 in
    rtl/* | tb/*) [ "$sources" = "." ] && echo "$1" || echo "$sources/$1" ;;
    *) echo "$1" ;;
  esac
}

swap() {
  [ "$(grep -cxF "$1" "$out/files.f")" -eq 1 ] || fail "$1 is not in the file list once"
  [ -f "$2" ] || fail "$2 is missing"
  awk -v entry="$1" -v replacement="$2" '{ print ($0 == entry) ? replacement : $0 }' "$out/files.f" \
    > "$out/files.f.new"
  mv "$out/files.f.new" "$out/files.f"
}

for ((i = 0; i < ${#replaced[@]}; i += 2)); do
  swap "$(entry_of "${replaced[i]}")" "${replaced[i + 1]}"
done

for ((i = 0; i < ${#mutated[@]}; i += 2)); do
  entry=$(entry_of "${mutated[i]}")
  changed=$out/bad/$(basename "$entry")
  sed -e "${mutated[i + 1]}" "$entry" > "$changed" || fail "the edit of $entry did not run"
  ! cmp -s "$entry" "$changed" || fail "the edit of $entry changed nothing"
  diff "$entry" "$changed" > "$changed.diff"
  swap "$entry" "$changed"
done

# the project's simulator, then Verilator
start=$(date +%s)
command=${UNIT_SIM//\{top\}/$top}
command=${command//\{files\}/$out/files.f}
timeout "$UNIT_TIMEOUT" $command "${plusargs[@]}" > "$out/sim.log" 2>&1
sim_code=$?
middle=$(date +%s)

timeout "$UNIT_TIMEOUT" $UNIT_VERILATOR --top-module "$top" -Mdir "$out/obj" -f "$out/files.f" \
  > "$out/verilator_build.log" 2>&1
build_code=$?
if [ $build_code -eq 0 ]; then
  timeout "$UNIT_TIMEOUT" "$out/obj/V$top" "${plusargs[@]}" > "$out/verilator.log" 2>&1
  verilator_code=$?
else
  cp "$out/verilator_build.log" "$out/verilator.log"
  verilator_code=$build_code
fi
echo "simulator $(( middle - start )) s, Verilator $(( $(date +%s) - middle )) s" > "$out/time.txt"

passed() {
  [ "$2" -eq 0 ] && grep "^$top: " "$1" | tail -1 | grep -Eq '(PASS|1 passed, 0 failed)$'
}

first_error() {
  if [ "$2" -eq 124 ]; then
    echo "time-out after $UNIT_TIMEOUT s"
    return
  fi
  local line
  line=$(grep -i -m 1 'error' "$1" | sed -e 's/^ *//' | cut -c 1-160)
  [ -n "$line" ] || line=$(grep -v '^- ' "$1" | tail -1 | cut -c 1-160)
  echo "exit $2: $line"
}

# a listed miss fails on its own check alone: every error that names a source line names one of
# the lines that reported the miss
only_miss() {
  local allowed
  local places
  allowed=$(grep -F -- "$miss" "$1" | grep -oE '[A-Za-z0-9_]+\.sv:[0-9]+' | sort -u)
  [ -n "$allowed" ] || return 1
  places=$(grep -i 'error' "$1" | grep -oE '[A-Za-z0-9_]+\.sv:[0-9]+' | sort -u)
  [ -z "$(comm -23 <(echo "$places") <(echo "$allowed"))" ]
}

logs=("$out/sim.log" "$out/verilator.log")
codes=($sim_code $verilator_code)
tools=(simulator Verilator)

if [ -n "$expect" ]; then
  for k in 0 1; do
    if passed "${logs[k]}" "${codes[k]}"; then
      fail "${tools[k]} passed on $bad"
    fi
    [ "${codes[k]}" -ne 0 ] || fail "${tools[k]} reported the failure on $bad but exited 0"
    [ "${codes[k]}" -ne 124 ] || fail "${tools[k]} timed out on $bad"
    grep -qF -- "$expect" "${logs[k]}" || fail "${tools[k]} failed on $bad without '$expect', see ${logs[k]}"
  done
  echo "$prefix fails on $bad: $(grep -F -m 1 -- "$expect" "${logs[0]}" | sed 's/^ *//' | cut -c 1-160)"
  exit 0
fi

causes=()
for k in 0 1; do
  if passed "${logs[k]}" "${codes[k]}"; then
    [ -z "$miss" ] || causes+=("${tools[k]} passes, so the listed miss is out of date")
  elif [ -n "$miss" ] && [ "${codes[k]}" -ne 124 ] && only_miss "${logs[k]}"; then
    :
  else
    causes+=("${tools[k]}: $(first_error "${logs[k]}" "${codes[k]}"), see ${logs[k]}")
  fi
done

if [ ${#causes[@]} -gt 0 ]; then
  message=${causes[0]}
  [ ${#causes[@]} -eq 1 ] || message="$message; ${causes[1]}"
  fail "$message"
elif [ -n "$miss" ]; then
  echo "$prefix listed miss ($miss_cause)"
else
  echo "$prefix pass"
fi
