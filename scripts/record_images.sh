#!/bin/sh
# Copies the placement and congestion pictures of an outline's global route
# into runs/images under a run's name, scaled down for the repository.
# Usage: sh scripts/record_images.sh RUN OUTLINE   (for example: r11 base)
set -eu
run=$1
outline=$2
reports=build/$outline/reports
for picture in placed:5_placement congestion:5_congestion; do
    name=${picture%%:*}
    source=$reports/${picture#*:}.png
    [ -f "$source" ] || { echo "record_images: $source does not exist" >&2; exit 1; }
    convert "$source" -resize 560x -colors 64 "runs/images/${run}_${outline}_${name}.png"
done
