#!/usr/bin/env bash
# Synthesis and layout through placement, then the floorplan, scan, equivalence
# and early sign-off checks of the placed design
set -euo pipefail
cd "$(dirname "$0")/.."

start=$SECONDS
make synth
make place
make place-sdc
make place-check
make place-equiv
make place-early
echo "flow: synthesis to placement and its checks passed in $((SECONDS - start)) s"
