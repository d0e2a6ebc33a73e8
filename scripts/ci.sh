#!/usr/bin/env bash
# ============================================================================
# ci.sh : the landing checks, one after another
# ============================================================================
set -u
cd "$(dirname "$0")/.."

mkdir -p build
passed=0
failed=0
names=()

# Step runner
step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    names+=("${name}")
    echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# Sign-off groups that need only the sources. Mutants run since the bench
# passes, and coverage since the RTL freeze.
checks=lock,design,bench,mutants,coverage
step signoff-sources signoff run signoff/sneffels_odp.toml --only "${checks}" --out build/signoff-ci

# Revision C0: the patches applied to a copy of the sources, then the same
# groups but coverage on the patched RTL and bench
c0_checks=lock,design,bench,mutants
step c0-sources make c0-sources
step signoff-c0-sources signoff run signoff/sneffels_odp_c0.toml --only "${c0_checks}" --out build/signoff-ci-c0

# Revision D0 on the same patched copy, with the bench at 0.832 ns
step signoff-d0-sources signoff run signoff/sneffels_odp_d0.toml --only lock,design,bench --out build/signoff-ci-d0

# Revision E0 on the same patched copy, and revision E1 on its own, with the
# replay hold run
step signoff-e0-sources signoff run signoff/sneffels_odp_e0.toml --only lock,design,bench --out build/signoff-ci-e0
step e1-sources make e1-sources
step signoff-e1-sources signoff run signoff/sneffels_odp_e1.toml --only lock,design,bench --out build/signoff-ci-e1

# Revision F0 on its own patched copy, with the five tests of its mends
step f0-sources make f0-sources
step signoff-f0-sources signoff run signoff/sneffels_odp_f0.toml --only lock,design,bench --out build/signoff-ci-f0

# Flow through global placement, equivalence, early sign-off, floorplan check
step flow make ci-flow

if [ "${failed}" -ne 0 ]; then
  echo "failed steps: ${names[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
