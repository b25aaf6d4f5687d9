#!/usr/bin/env bash
# Checks the installed tools and adds the packages that the project uses.
set -euo pipefail

for tool in yosys openroad sta verilator iverilog klayout signoff python3 make; do
    if ! command -v "$tool" >/dev/null; then
        echo "install: $tool is missing from PATH" >&2
        exit 1
    fi
done

if [ ! -d "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2" ]; then
    echo "install: the IHP SG13G2 PDK is missing under ${PDK_ROOT:-/opt/pdk}" >&2
    exit 1
fi

python3 - <<'PY' || python3 -m pip install --quiet numpy
import numpy
PY
echo "install: tools and packages present"
