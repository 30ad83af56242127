#!/usr/bin/env bash
# Sets the modification time of every tracked file that is unchanged in the
# working tree to the commit time of its last change.
#
# A fresh checkout gives every file the time of the checkout, so the flow's
# date-based stages would all run again on a kept build folder. After this
# script a stage runs again when the content of one of its inputs changed in
# a commit after the stage was built (or is changed in the working tree), and
# not merely because the checkout was laid anew.
set -euo pipefail
cd "$(dirname "$0")/.."
changed=$(git status --porcelain --untracked-files=no | cut -c4-)
count=0
# One pass over the history: the first time a path appears is its last change.
declare -A seen
while IFS= read -r line; do
  if [[ $line =~ ^@([0-9]+)$ ]]; then
    stamp=${BASH_REMATCH[1]}
  elif [ -n "$line" ] && [ -z "${seen[$line]:-}" ]; then
    seen[$line]=$stamp
  fi
done < <(git log --format=@%ct --name-only --no-renames HEAD)
while IFS= read -r -d '' file; do
  if [ -n "${seen[$file]:-}" ] && ! grep -qxF -- "$file" <<< "$changed"; then
    touch -h -d "@${seen[$file]}" -- "$file"
    count=$((count + 1))
  fi
done < <(git ls-files -z)
echo "restamp: $count tracked files set to the time of their last commit"
