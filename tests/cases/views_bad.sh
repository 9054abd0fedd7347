#!/usr/bin/env bash
# A hand-off whose SS Liberty view is the FF one, as a corner mix-up leaves it
set -eu
good=$1
bad=$2
rm -rf "$bad"
mkdir -p "$bad"
for file in "$good"/*; do
  ln -s "$(realpath "$file")" "$bad/$(basename "$file")"
done
rm "$bad"/*_SS.lib
for lib in "$good"/*_FF.lib; do
  sed 's/library (\(.*\)_FF)/library (\1_SS)/' "$lib" > "$bad/$(basename "${lib%_FF.lib}")_SS.lib"
done
