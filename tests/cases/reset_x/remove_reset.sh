#!/usr/bin/env bash
# Copies the RTL into $1 with host_rst_n no longer reaching its reset
# synchronizer, and writes $1/files.f for the copy
set -eu
out="$1"
mkdir -p "$out/rtl/macros"
: > "$out/files.f"
sed -e 's|//.*||' rtl/files.f | grep -v '^ *$' | while read -r file; do
  cp "$file" "$out/$file"
  echo "$out/$file" >> "$out/files.f"
done
sed -i 's/\.reset_n(host_rst_n)/.reset_n(1'"'"'b1)/' "$out/rtl/greipaldin_eq.sv"
if ! grep -q "u_host_reset_sync.*reset_n(1'b1)" "$out/rtl/greipaldin_eq.sv"; then
  echo "remove_reset: the host reset synchronizer was not found in rtl/greipaldin_eq.sv" >&2
  exit 1
fi
echo "remove_reset: wrote $out with host_rst_n cut from u_host_reset_sync"
