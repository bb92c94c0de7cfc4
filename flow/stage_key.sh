#!/bin/sh
set -eu
key_file=$1
shift

# INPUTS
# A file counts by its content, and NAME=VALUE by its text.
for input in "$@"; do
  if [ ! -f "$input" ]; then
    case $input in
      *=*) ;;
      *) echo "stage_key.sh: no such input: $input" >&2; exit 1 ;;
    esac
  fi
done
digest=$(
  for input in "$@"; do
    if [ -f "$input" ]; then
      printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
    else
      printf '%s\n' "$input"
    fi
  done | sha256sum | cut -d' ' -f1
)

# KEY
# Rewritten only when the digest changes, so that make follows content, not dates.
mkdir -p "$(dirname "$key_file")"
if [ ! -f "$key_file" ] || [ "$(cat "$key_file")" != "$digest" ]; then
  echo "$digest" > "$key_file"
fi
