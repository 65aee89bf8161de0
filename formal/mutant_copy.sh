#!/bin/sh
# Usage: mutant_copy.sh SOURCE COPY LINES EDIT
# Copies an RTL file through the sed script EDIT and fails unless exactly
# LINES lines of the copy differ from the source, so an edit that no longer
# matches the RTL stops the proof instead of proving the unchanged design.
set -e
source=$1
copy=$2
lines=$3
edit=$4

sed "$edit" "$source" > "$copy"
changed=$(diff "$source" "$copy" | grep -c '^>' || true)
if [ "$changed" != "$lines" ]; then
  echo "$copy: $changed lines changed, $lines expected" >&2
  exit 1
fi
