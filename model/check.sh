#!/bin/sh
# usage: check.sh SET BUILD [RUN]
set -u
set_name=$1
build=$2
only=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
threads=${THREADS:-4}
limit=${TIME_LIMIT:-300}
mkdir -p "$build"
command -v rumur >/dev/null || { echo "rumur not installed (apt-get install rumur)"; echo "0 passed, 1 failed"; exit 1; }

message() {
  case $1 in
    pass) echo "No error found." ;;
    liveness) echo 'liveness property "traffic drains" violated' ;;
    credit_error) echo "credit error at the switch" ;;
    writer_holds) echo "page freed while its writer still holds it" ;;
    free_head) echo 'invariant "free list head is a page whenever the list is not empty" failed' ;;
    unwritten) echo "read of a word never written" ;;
    order) echo "packets out of order" ;;
  esac
}

passed=0
failed=0
while read -r set name model expect constants; do
  [ "$set" = "$set_name" ] || continue
  [ -z "$only" ] || [ "$only" = "$name" ] || continue
  source_file=$here/$model.m
  variant=$build/$name.m
  cp "$source_file" "$variant"
  ok=1
  for pair in $constants; do
    key=${pair%%=*}
    value=${pair#*=}
    if grep -q "^  $key: " "$variant"; then
      sed -i "s/^\(  $key: \)[^;]*;/\1$value;/" "$variant"
    else
      echo "$name: no constant $key in $model.m"
      ok=0
    fi
  done

  # An unhit cover ends the run before the liveness pass, so the runs that
  # must fail have no covers. Their safety traces come from one thread so
  # they are the same each time.
  run_threads=$threads
  if [ "$expect" != pass ]; then
    sed -i '/^cover /,/;$/d' "$variant"
  fi
  case $expect in pass|liveness) ;; *) run_threads=1 ;; esac

  if [ $ok = 1 ] \
     && rumur --threads "$run_threads" --deadlock-detection off "$variant" -o "$build/$name.c" >"$build/$name.rumur.log" 2>&1 \
     && cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >"$build/$name.cc.log" 2>&1; then
    start=$(date +%s)
    timeout "$limit" "$build/$name" >"$build/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
    want=$(message "$expect")
    if [ $status = 124 ]; then
      verdict="FAIL time-out after $limit s"
    elif [ -z "$states" ]; then
      verdict="FAIL no state count in the log"
    elif [ "$expect" = pass ] && [ $status = 0 ] && grep -qF "$want" "$build/$name.log"; then
      verdict=pass
    elif [ "$expect" != pass ] && [ $status != 0 ] && grep -qF "$want" "$build/$name.log"; then
      verdict="pass (fails as expected: $want)"
    else
      verdict="FAIL $(grep -m1 -E 'failed|violated|undefined|not hit|error' "$build/$name.log" | sed 's/^[[:space:]]*//')"
    fi
  else
    states=
    seconds=0
    verdict="FAIL could not build, see $build/$name.rumur.log"
  fi
  printf '%-20s %-15s %10s states %5s s  %s\n' "$name" "$model" "${states:-?}" "$seconds" "$verdict"
  case $verdict in
    pass*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done < "$here/runs.txt"

echo "$passed passed, $failed failed"
[ $failed = 0 ] && [ $passed -gt 0 ]
