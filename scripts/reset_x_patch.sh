#!/usr/bin/env bash
# Copy the RTL without the reset term of the ring's segment clock gates
#
# Usage: scripts/reset_x_patch.sh OUT_DIR

set -eu

cd "$(dirname "$0")/.."
out=${1:?usage: scripts/reset_x_patch.sh OUT_DIR}
rm -rf "$out"
mkdir -p "$out"
cp rtl/*.v "$out/"

# Remove ring_rst from the segment gate enable
sed -i 's/assign segment_enable = take_shift | ring_rst;/assign segment_enable = take_shift;/' "$out/cfg_ring.v"
if cmp -s rtl/cfg_ring.v "$out/cfg_ring.v"; then
  echo "the segment gate enable was not found in rtl/cfg_ring.v"
  exit 1
fi
echo "patched $out/cfg_ring.v:"
diff rtl/cfg_ring.v "$out/cfg_ring.v" || true
