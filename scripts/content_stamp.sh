#!/bin/sh
# Content stamp

# Rewrite STAMP only when the inputs' content, names or settings differ from
# the last run, so make redoes a stage on a change of content and not of date.
# A folder stands for every file below it.
# Usage: content_stamp.sh STAMP [-s SETTING]... FILE_OR_FOLDER...
set -eu
stamp=$1
shift

# Collect the settings
settings=""
while [ $# -gt 0 ] && [ "$1" = "-s" ]; do
  settings="$settings $2"
  shift 2
done

# List the files, failing on a missing input
files=$(mktemp)
trap 'rm -f "$files"' EXIT
for input in "$@"; do
  if [ -d "$input" ]; then
    find "$input" -type f ! -path '*/__pycache__/*' | LC_ALL=C sort >> "$files"
  elif [ -e "$input" ]; then
    printf '%s\n' "$input" >> "$files"
  else
    echo "Stamp: $input is missing" >&2
    exit 1
  fi
done

# Hash settings and inputs
sums=$(tr '\n' '\0' < "$files" | xargs -0 sha256sum --)
digest=$(printf 'settings:%s\n%s\n' "$settings" "$sums" | sha256sum | cut -d' ' -f1)

# Keep the old stamp and its date when nothing changed
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
case $(basename "$stamp") in
  inputs.sha256) echo "Stamp: inputs of $(dirname "$stamp") changed" ;;
  *) echo "Stamp: inputs of ${stamp%.sha256} changed" ;;
esac
