#!/bin/sh
# Stage input key

# Rewrite the key only when the content of an input or the thread count has
# changed, so that make follows content and not the dates of a fresh checkout.
key=$1
shift
{
  printf '%s\n' "$FLOW_TOOLS" "threads ${THREADS:?key: no thread count}"
  for file in "$@"; do
    [ -f "$file" ] || { echo "key: $key reads $file, which is missing" >&2; exit 1; }
    printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
  done
} > "$key.tmp" || exit 1
if cmp -s "$key.tmp" "$key"; then
  rm -f "$key.tmp"
else
  mv "$key.tmp" "$key"
fi
