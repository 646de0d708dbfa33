#!/usr/bin/env bash
# Tool and package installation
set -euo pipefail

# Check the preinstalled EDA tools
missing=0
for tool in yosys openroad verilator iverilog klayout signoff make python3; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "install_deps: $tool not found"
    missing=1
  fi
done

# Install Debian packages that the image may lack
need=""
command -v bc >/dev/null 2>&1 || need="$need bc"
command -v sha256sum >/dev/null 2>&1 || need="$need coreutils"
command -v patch >/dev/null 2>&1 || need="$need patch"
command -v z3 >/dev/null 2>&1 || need="$need z3"
if [ -n "$need" ]; then
  echo "install_deps: apt-get install$need"
  apt-get update -qq
  apt-get install -y -qq $need
fi

# Install Python packages for the reference model tests
if ! python3 -c "import pytest" >/dev/null 2>&1; then
  echo "install_deps: pip install pytest"
  python3 -m pip install -q pytest
fi

if [ "$missing" -ne 0 ]; then
  echo "install_deps: required tools are missing"
  exit 1
fi
echo "install_deps: done"
