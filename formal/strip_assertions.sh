#!/bin/sh
# Usage: strip_assertions.sh SOURCE COPY
# Copies an RTL file without its ASSERTIONS section, whose concurrent
# assertions the open Verilog reader does not take. The section must run to
# the end of the module and hold no logic.
set -e
source=$1
copy=$2

grep -q '^  // ASSERTIONS$' "$source" || { echo "$source: no ASSERTIONS section" >&2; exit 1; }
if sed -n '/^  \/\/ ASSERTIONS$/,/^endmodule$/p' "$source" | grep -Eq '^[[:space:]]*(always|assign)'; then
  echo "$source: the ASSERTIONS section holds logic" >&2
  exit 1
fi
sed '/^  \/\/ ASSERTIONS$/,/^endmodule$/{/^endmodule$/!d}' "$source" > "$copy"
