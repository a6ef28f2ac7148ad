#!/bin/sh
# rewrites the stamp only when the content of its inputs changed, so that make judges by content, not by date
# the new stamp takes a name of its own per process, since makes that run side by side check the kit's stamp at once
set -e
stamp=$1
shift
new="$stamp.new.$$"
mkdir -p "$(dirname "$stamp")"
for input in "$@"; do
  if [ -f "$input" ]; then
    sha256sum "$input"
  else
    echo "missing $input"
  fi
done > "$new"
if cmp -s "$new" "$stamp"; then
  rm "$new"
else
  mv "$new" "$stamp"
fi
