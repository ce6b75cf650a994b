#!/bin/sh
# ===========================================================================
# run_proofs.sh : mutant equivalence proofs and their controls
# ===========================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
FORMAL_BUILD=${FORMAL_BUILD:-$root/build/formal}
export FORMAL_BUILD

# Tools
missing=""
for tool in python3 sby yosys yosys-abc yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null 2>&1 || missing="$missing $tool"
done
if [ -z "$missing" ] && ! yosys -q -p 'help read_slang' > /dev/null 2>&1; then
  missing=" read_slang"
fi
if [ -n "$missing" ]; then
  echo "FAIL: missing tools:$missing"
  echo "formal: 0 passed, 1 failed"
  exit 1
fi

# Solvers run single-threaded, at most four at once
FORMAL_JOBS=${FORMAL_JOBS:-4}
OMP_NUM_THREADS=1
export FORMAL_JOBS OMP_NUM_THREADS

mkdir -p "$FORMAL_BUILD"
exec python3 "$here/formal_proofs.py" "$@"
