#!/usr/bin/env bash
# whole sign-off runs of both levels and the project's own checks, as 'make signoff' calls them
# every step runs however an earlier one ends, and the script fails if any of them failed
# kept out of the Makefile's recipe, since make runs a recipe line that names $(MAKE) even under -n
set -u
cores="${SIGNOFF_CORES:-8}"
status=0
signoff run signoff/attribute_bank.toml -j "$cores" --record || status=1
signoff run signoff/phonolite_mac.toml -j "$cores" --record || status=1
for check in scan-sim xcheck flat-timing targets; do
  make --no-print-directory "$check" || status=1
done
exit "$status"
