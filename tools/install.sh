#!/bin/bash
set -euo pipefail

missing=()
for tool in signoff gatesyn laypnr poppy eqcheck openroad yosys klayout verilator python3 make g++; do
  command -v "$tool" >/dev/null || missing+=("$tool")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "missing tools: ${missing[*]}" >&2
  exit 1
fi

if ! python3 -c 'import tomllib' 2>/dev/null; then
  echo "python3 lacks tomllib" >&2
  exit 1
fi

[ -n "${PDK_ROOT:-}" ] && [ -d "$PDK_ROOT/ihp-sg13g2" ] || { echo "PDK_ROOT has no ihp-sg13g2" >&2; exit 1; }
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/ihp-sg13g2" ] || { echo "FLOW_HOME has no ihp-sg13g2 platform" >&2; exit 1; }
echo "tools present"
