#!/bin/bash
set -euo pipefail

# Debian packages the checks use beyond the machine's EDA tools.
packages="make python3 coreutils patch z3"
missing=""
for package in $packages; do
    if ! dpkg -s "$package" >/dev/null 2>&1; then
        missing="$missing $package"
    fi
done
if [ -n "$missing" ]; then
    apt-get update
    apt-get install -y $missing
fi

# EDA tools come with the machine; a missing one fails here, not later.
for command in signoff openroad verilator klayout yosys; do
    if ! command -v "$command" >/dev/null 2>&1; then
        echo "install: $command not found"
        exit 1
    fi
done
make -s tools-present
