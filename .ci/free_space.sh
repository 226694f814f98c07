#!/bin/bash
# Fails unless the file system that holds build/ has at least CI_MIN_FREE_GB gigabytes free
# (default 25; a CI run with the base, ECO 2 and the respin writes about 20 GB). A layout stage that
# meets a full disk stops deep inside the flow, so this step names the cause at the start.
set -u
min=${CI_MIN_FREE_GB:-25}
mkdir -p build
free_kb=$(df -Pk build/ | awk 'NR == 2 {print $4}')
if ! [[ "$free_kb" =~ ^[0-9]+$ ]]; then
    echo "free-space: FAIL cannot read the free space of build/"
    exit 1
fi
free_gb=$((free_kb / 1048576))
df -Ph build/
if [ "$free_gb" -lt "$min" ]; then
    echo "free-space: FAIL $free_gb GB free under build/, at least $min GB needed"
    exit 1
fi
echo "free-space: PASS $free_gb GB free under build/ (at least $min GB needed)"
