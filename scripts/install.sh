#!/usr/bin/env bash
# Installs the Debian packages that the checks use and stops when a required tool is missing.
set -euo pipefail

packages=(make python3 iverilog)
missing=()
for package in "${packages[@]}"; do
    dpkg -s "$package" >/dev/null 2>&1 || command -v "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ ${#missing[@]} -gt 0 ]; then
    apt-get update
    DEBIAN_FRONTEND=noninteractive apt-get install -y "${missing[@]}"
fi

# TOOLS OF THE MACHINE IMAGE
status=0
for tool in signoff yosys openroad verilator iverilog klayout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "install: $tool is not on PATH" >&2
        status=1
    fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
    echo "install: FLOW_HOME does not hold the asap7 platform" >&2
    status=1
fi
exit $status
