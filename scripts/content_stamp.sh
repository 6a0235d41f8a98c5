#!/bin/sh
# Content stamp

# Rewrite STAMP only when the inputs' content, names or settings differ from
# the last run, so make redoes a stage on a change of content and not of date.
# Usage: content_stamp.sh STAMP [-s SETTING]... FILE...
set -eu
stamp=$1
shift

# Collect the settings
settings=""
while [ $# -gt 0 ] && [ "$1" = "-s" ]; do
  settings="$settings $2"
  shift 2
done

# Hash settings and inputs, failing on a missing input
sums=$(sha256sum -- "$@")
digest=$(printf 'settings:%s\n%s\n' "$settings" "$sums" | sha256sum | cut -d' ' -f1)

# Keep the old stamp and its date when nothing changed
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
echo "Stamp: inputs of $(dirname "$stamp") changed"
