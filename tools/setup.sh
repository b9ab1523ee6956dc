#!/bin/sh
# Installs what the release run uses and a bare Debian machine may lack, then makes a Python
# virtual environment with pytest.
#   sh tools/setup.sh VENV [--models]
# Debian packages: make, python3-venv, and with --models rumur for the Murphi protocol models.
# A package that is already there is not asked for. The environment is made from the python3
# on PATH, so that the release's model and rate runs use the interpreter of the earlier runs.
set -eu
venv=${1:?usage: sh tools/setup.sh VENV [--models]}
models=${2:-}

need=""
command -v make > /dev/null || need="$need make"
python3 -c 'import venv, ensurepip' 2> /dev/null || need="$need python3-venv"
if [ "$models" = "--models" ]; then
  command -v rumur > /dev/null || need="$need rumur"
fi
if [ -n "$need" ]; then
  if [ "$(id -u)" != 0 ]; then
    echo "setup: missing Debian packages:$need (install them as root)" >&2
    exit 1
  fi
  export DEBIAN_FRONTEND=noninteractive
  apt-get update -q
  apt-get install -y -q --no-install-recommends $need
fi

if [ ! -x "$venv/bin/python3" ]; then
  python3 -m venv "$venv"
fi
"$venv/bin/python3" -m pip install -q --disable-pip-version-check pytest
"$venv/bin/python3" -m pytest --version > /dev/null
if [ "$models" = "--models" ]; then
  rumur --version > /dev/null
fi
echo "setup: $venv ready"
