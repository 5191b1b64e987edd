#!/usr/bin/env bash
# usage: spef_without_corner.sh FOLDER CORNER SPEF...
# Links each SPEF into FOLDER/LEVEL/, LEVEL being the folder that holds it, except those of CORNER.
set -euo pipefail
folder=$1
corner=$2
shift 2

rm -rf "$folder"
for spef in "$@"; do
  [[ -f $spef ]] || { echo "spef_without_corner: $spef not found"; exit 1; }
  case $(basename "$spef") in
    *"$corner"*) continue ;;
  esac
  level=$(basename "$(dirname "$spef")")
  mkdir -p "$folder/$level"
  ln -s "$(realpath "$spef")" "$folder/$level/$(basename "$spef")"
done
