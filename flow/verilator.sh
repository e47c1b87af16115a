#!/usr/bin/env bash
# Runs verilator with the arguments given and, once it has finished, removes the precompiled
# headers (*.gch) from its object folder. They serve only the compilation that made them, and at
# about 95 MB each they took 8.3 GB of the 8.7 GB that a clean run of `make ci` left in build/.
# The exit status is verilator's.
set -u
mdir=""
previous=""
for argument in "$@"; do
  if [ "$previous" = "--Mdir" ]; then mdir=$argument; fi
  previous=$argument
done
verilator "$@"
status=$?
if [ -n "$mdir" ] && [ -d "$mdir" ]; then
  find "$mdir" -maxdepth 1 -name '*.gch' -delete
fi
exit $status
