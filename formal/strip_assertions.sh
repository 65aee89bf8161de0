#!/bin/sh
# Usage: strip_assertions.sh SOURCE COPY [SECTION]
# Copies an RTL file without its assertion section (ASSERTIONS unless
# SECTION names another), whose concurrent assertions the open Verilog
# reader does not take. The section must run to the end of the module and
# hold no logic.
set -e
source=$1
copy=$2
section=${3:-ASSERTIONS}

grep -q "^  // $section\$" "$source" || { echo "$source: no $section section" >&2; exit 1; }
if sed -n "/^  \/\/ $section\$/,/^endmodule\$/p" "$source" | grep -Eq '^[[:space:]]*(always|assign)'; then
  echo "$source: the $section section holds logic" >&2
  exit 1
fi
sed "/^  \/\/ $section\$/,/^endmodule\$/{/^endmodule\$/!d}" "$source" > "$copy"
