#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: placement_png.sh PLACED_SVG OUTPUT_PNG"
  exit 2
fi
svg=$1
png=$2
test -s "$svg" || { echo "placement_png: $svg is missing or empty"; exit 1; }

# The Debian package is installed only where a picture is wanted.
if ! command -v rsvg-convert >/dev/null; then
  export DEBIAN_FRONTEND=noninteractive
  apt-get update -qq
  apt-get install -y -qq librsvg2-bin
fi

rsvg-convert --width 1000 --keep-aspect-ratio --background-color white -o "$png" "$svg"
test -s "$png" || { echo "placement_png: no picture written"; exit 1; }
echo "placement_png: $png"
