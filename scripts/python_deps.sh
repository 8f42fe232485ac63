#!/usr/bin/env bash
# Check the Python packages of a list, install the missing ones, and fail
# naming each that is still missing.
set -uo pipefail
python=${1:?usage: python_deps.sh PYTHON LIST}
list=${2:?usage: python_deps.sh PYTHON LIST}
[ -r "$list" ] || { echo "python-deps: cannot read $list"; exit 1; }
command -v "$python" >/dev/null || { echo "python-deps: no interpreter $python"; exit 1; }

missing=""
count=0
while read -r module requirement users; do
  case "$module" in ''|'#'*) continue ;; esac
  if [ -z "$requirement" ]; then
    echo "python-deps: line for $module names no requirement"
    exit 1
  fi
  count=$((count + 1))
  version=$("$python" -c "import $module; print(getattr($module, '__version__', 'unknown'))" 2>/dev/null)
  if [ -z "$version" ]; then
    echo "python-deps: $module missing, installing $requirement"
    "$python" -m pip install --quiet --disable-pip-version-check "$requirement" 2>&1 | tail -3
    version=$("$python" -c "import $module; print(getattr($module, '__version__', 'unknown'))" 2>/dev/null)
  fi
  if [ -z "$version" ]; then
    echo "python-deps: MISSING $module ($requirement could not be installed; needed by $users)"
    missing="$missing $module"
  else
    echo "python-deps: $module $version"
  fi
done < "$list"

if [ "$count" -eq 0 ]; then
  echo "python-deps: no package in $list"
  exit 1
fi
if [ -n "$missing" ]; then
  echo "python-deps: failed, missing:$missing"
  exit 1
fi
echo "python-deps: all $count packages of $list importable by $python"
