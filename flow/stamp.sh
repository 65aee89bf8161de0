#!/bin/sh
set -e
action=$1
stamp=$2
settings=$3
shift 3

# A missing input counts as content of its own, so that it differs from any
# file that later takes its place.
sum=$(
  {
    printf 'settings %s\n' "$settings"
    for file in "$@"; do
      if [ -f "$file" ]; then
        printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d ' ' -f 1)"
      else
        printf '%s missing\n' "$file"
      fi
    done
  } | sha256sum | cut -d ' ' -f 1
)

case $action in
  check)
    [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]
    ;;
  write)
    printf '%s\n' "$sum" > "$stamp"
    ;;
  *)
    echo "stamp.sh: unknown action $action" >&2
    exit 2
    ;;
esac
