#!/usr/bin/env bash
# Usage: sim/tb/run.sh short|full|coverage|selftest|planted [CASE...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build}/tb
mode=${1:?mode}
shift || true
python=${PYTHON:-python3}
export TMPDIR=${TMPDIR:-/tmp}

case "$mode" in
  selftest)
    # model self-test, and the same program with a planted wrong check value
    mkdir -p "$build"
    sim/tb/package_values.sh rtl "$build/include"
    g++ -std=c++17 -O2 -Wall -Wextra -I"$build/include" -o "$build/model_selftest" sim/model/model_selftest.cpp \
      sim/model/mdf_format.cpp sim/model/mdf_reference.cpp
    "$build/model_selftest"
    if "$build/model_selftest" --planted > "$build/model_selftest_planted.log"; then
      echo "FAIL model self-test passed with a planted wrong check value"
      exit 1
    fi
    echo "model self-test fails as it should with a planted wrong check value"
    ;;

  short|full)
    sim/tb/build.sh "$build/rtl"
    cases_mode=ci
    [ "$mode" = full ] && cases_mode=full
    "$python" sim/tb/run_cases.py --tb "$build/rtl/tb" --mode "$cases_mode" --logs "$build/logs" "$@"
    ;;

  coverage)
    sim/tb/build.sh "$build/coverage" rtl --coverage
    rm -rf "$build/coverage/data"
    status=0
    "$python" sim/tb/run_cases.py --tb "$build/coverage/tb" --mode all --logs "$build/coverage/logs" \
      --coverage-dir "$build/coverage/data" "$@" || status=$?
    "$python" sim/tb/coverage.py --data "$build/coverage/data" --rtl rtl --minimum 90 \
      --report "$build/coverage/lines.txt" || status=1
    exit $status
    ;;

  planted)
    # a copy of the RTL with one operator changed must fail a case that passes on the real RTL
    sim/tb/planted_bug.sh "$build/planted"
    ;;

  *)
    echo "unknown mode $mode" >&2
    exit 2
    ;;
esac
