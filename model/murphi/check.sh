#!/bin/sh
# Murphi model check
# usage: check.sh MODEL NAME pass|fail [CONSTANT=VALUE ...]

set -u
model=$1
name=$2
expect=$3
shift 3
limit=${MODEL_LIMIT:-300}
build=build/murphi

# check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "$name: FAIL, $tool is not installed (apt-get install rumur)"
    exit 1
  fi
done
mkdir -p "$build"

# set the constants
cp "$model" "$build/$name.m"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -Eq "^ *$key *: *[^;]*;" "$build/$name.m"; then
    echo "$name: FAIL, no constant $key in $model"
    exit 1
  fi
  sed -i -E "s/^( *$key *: *)[^;]*;/\\1$value;/" "$build/$name.m"
done

# generate and compile the verifier
settings=$*
echo "$name: generating the verifier from $model ${settings:-as written}"
if ! rumur --threads 2 --pack-state off --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1; then
  cat "$build/$name.rumur.log"
  echo "$name: FAIL, rumur did not generate a verifier"
  exit 1
fi
if ! cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"; then
  echo "$name: FAIL, the verifier does not compile"
  exit 1
fi

# run it
echo "$name: checking, limit $limit s"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
problem=$(grep -A 2 -m 1 -E "error trace for the error|violated|not hit" "$build/$name.log" |
          grep -v -E "^[[:space:]]*$|error trace for the error" | head -n 1 | sed 's/^[[:space:]]*//')

# judge the run
# With "fail" the run must end in a counterexample. A crash or a time-out
# fails either way.
if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, still running after $limit s"
  exit 1
fi
if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
  if [ "$expect" = pass ]; then
    echo "$name: PASS, $states states in $seconds s"
    exit 0
  fi
  echo "$name: FAIL, no counterexample ($states states in $seconds s)"
  exit 1
fi
if [ "$status" -eq 1 ] && [ -n "$problem" ]; then
  if [ "$expect" = fail ]; then
    echo "$name: PASS, counterexample as expected after $states states in $seconds s: $problem"
    exit 0
  fi
  echo "$name: FAIL, $problem (trace in $build/$name.log)"
  exit 1
fi
echo "$name: FAIL, verifier ended with status $status (see $build/$name.log)"
exit 1
