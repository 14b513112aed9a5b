#!/bin/bash
# Patched copies of the sources
# Usage: eco_sources.sh FOLDER PATCH..
# The RTL, bench and model are copied into FOLDER and every patch is applied
# there with paths counted from the project's root. A patch that does not
# apply as written stops the build.
set -euo pipefail

folder=$1
shift
rm -rf "$folder"
mkdir -p "$folder"

# Copy the sources
cp -r rtl tb model "$folder"/

# Apply each patch
for patch_file in "$@"; do
    echo "eco-sources: applying $patch_file"
    if ! patch --batch --forward --no-backup-if-mismatch -p1 -d "$folder" < "$patch_file"; then
        echo "eco-sources: $patch_file does not apply to the sources of this checkout"
        exit 1
    fi
done
rm -f $(find "$folder" -name '*.orig' -o -name '*.rej')
echo "eco-sources: patched sources in $folder"
