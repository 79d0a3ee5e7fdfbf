#!/bin/sh
set -eu

if [ $# -lt 1 ]; then
  echo "usage: $0 RECORD [FILE ...] [-- SETTING ...]" >&2
  exit 2
fi

record=$1
shift
draft=$record.draft

# CONTENT OF THE INPUTS
{
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    sha256sum "$1"
    shift
  done
  if [ $# -gt 0 ]; then
    shift
  fi
  for setting in "$@"; do
    printf 'setting %s\n' "$setting"
  done
} > "$draft"

# The record keeps its date unless the content changed, so make redoes the
# stage only for a real change and never for a fresh checkout or a touch.
if cmp -s "$draft" "$record"; then
  rm "$draft"
else
  mv "$draft" "$record"
fi
