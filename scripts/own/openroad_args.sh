#!/usr/bin/env bash
set -u
export THREADS=${THREADS:-4}
script=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
shift
arguments=""
for argument in "$@"; do
  arguments+=" {$argument}"
done
exec openroad -no_init -no_splash -threads "$THREADS" -exit /dev/stdin <<EOF2
set argv [list$arguments]
set argc [llength \$argv]
source {$script}
EOF2
