#!/bin/sh
set -e
here=$(dirname "$0")
if [ $# -eq 0 ]; then
  set -- all
fi
exec make --no-print-directory -f "$here/unit.mk" "$@"
