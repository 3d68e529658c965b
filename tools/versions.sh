#!/bin/bash
set -euo pipefail
if [ $# -eq 0 ]; then
    set -- gatesyn laypnr poppy eqcheck
fi
for tool in "$@"; do
    $tool --version
done
