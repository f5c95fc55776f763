#!/bin/sh
set -u

model=$1
directory=$2
name=$3
expect=$4
shift 4

mkdir -p "$directory" || exit 1
source="$directory/$name.m"
log="$directory/$name.log"
cp "$model" "$source" || exit 1

# SIZE AND COVER EDITS
for setting in "$@"; do
  case $setting in
    drop=*)
      cover=${setting#drop=}
      if ! grep -q "cover \"$cover\"" "$source"; then
        echo "$name: no cover \"$cover\" in $model"
        exit 1
      fi
      sed -i "/cover \"$cover\"/d" "$source"
      ;;
    *=*)
      constant=${setting%%=*}
      value=${setting#*=}
      if ! grep -q "^  $constant *:" "$source"; then
        echo "$name: no constant $constant in $model"
        exit 1
      fi
      sed -i "s/^\(  $constant *: *\)[a-z0-9]*;/\1$value;/" "$source"
      ;;
    *)
      echo "$name: bad setting $setting"
      exit 1
      ;;
  esac
done

# BUILD
rumur --threads "${RUMUR_THREADS:-2}" --deadlock-detection stuck \
  --output "$directory/$name.c" "$source" > "$directory/$name.rumur.log" 2>&1 || {
  cat "$directory/$name.rumur.log"
  echo "$name: rumur failed"
  exit 1
}
cc -O2 -mcx16 -o "$directory/$name" "$directory/$name.c" -lpthread || {
  echo "$name: compile failed"
  exit 1
}

# CHECK
start=$(date +%s)
timeout 300 "$directory/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" "$log" | tail -n 1 | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
  echo "$name: FAIL, stopped after 300 s"
  exit 1
fi
if [ -z "$summary" ]; then
  echo "$name: FAIL, no summary line (exit status $status)"
  exit 1
fi

case $expect in
  pass)
    if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
      echo "$name: pass, $summary ($seconds s)"
      exit 0
    fi
    grep -E "not hit|failed|Assertion|deadlock|liveness" "$log" | head -n 20
    echo "$name: FAIL, exit status $status, see $log"
    exit 1
    ;;
  fail:*)
    pattern=${expect#fail:}
    if [ $status -ne 0 ] && grep -q "error trace" "$log" && grep -q "$pattern" "$log"; then
      echo "$name: failed as expected ($pattern), $summary ($seconds s)"
      exit 0
    fi
    echo "$name: FAIL, expected an error matching \"$pattern\", exit status $status, see $log"
    exit 1
    ;;
  *)
    echo "$name: bad expectation $expect"
    exit 1
    ;;
esac
