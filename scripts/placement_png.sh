#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: placement_png.sh PLACED_SVG OUTPUT_PNG"
  exit 2
fi
svg=$1
png=$2
test -s "$svg" || { echo "placement_png: $svg is missing or empty"; exit 1; }

# The Debian packages are installed only where a picture is wanted.
missing=()
command -v rsvg-convert >/dev/null || missing+=(librsvg2-bin)
command -v convert >/dev/null || missing+=(imagemagick)
if [ ${#missing[@]} -gt 0 ]; then
  export DEBIAN_FRONTEND=noninteractive
  apt-get update -qq
  apt-get install -y -qq "${missing[@]}"
fi

# Empty sites are drawn in grey and used ones in light red, which vanishes at a small size, so
# empty sites turn white and used ones dark, and the picture is scaled down as a density map.
work=$(mktemp -d)
sed -e 's/stroke="#808080"/stroke="#ffffff"/g; s/stroke="#C0C0C0"/stroke="#ffffff"/g' \
    -e 's/stroke="#FF3030"/stroke="#c00000"/g; s/fill="#FF8080"/fill="#c00000"/g' "$svg" > "$work/dark.svg"
rsvg-convert --width 1600 --keep-aspect-ratio --background-color white -o "$work/large.png" "$work/dark.svg"
convert "$work/large.png" -colorspace gray -resize 640x -level 70%,100% -colors 16 "$png"
rm -rf "$work"
test -s "$png" || { echo "placement_png: no picture written"; exit 1; }
echo "placement_png: $png"
