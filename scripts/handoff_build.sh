#!/bin/bash
# the finished database that a level's hand-off files are written from, by digest and date
set -eu
odb=build/$1/final.odb
echo "$odb sha256 $(sha256sum "$odb" | cut -c 1-16), written $(date -u -r "$odb" '+%Y-%m-%d %H:%M UTC')"
