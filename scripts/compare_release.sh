#!/bin/sh
# Builds files of an earlier release from its own commit, in a folder of their own, and
# compares them byte for byte with this build's. Files listed after --differ must differ.
# usage: compare_release.sh COMMIT WORK "MAKE TARGETS" FILE... [--differ FILE...]
set -u
commit=$1
work=$2
targets=$3
shift 3

source_dir=$work/$commit
if [ ! -e "$source_dir/Makefile" ]; then
  rm -rf "$source_dir"
  mkdir -p "$source_dir"
  git archive "$commit" | tar -x -C "$source_dir" || exit 1
fi
echo "compare_release: building $targets at $commit in $source_dir"
make -C "$source_dir" $targets > "$work/$commit.log" 2>&1 || { tail -20 "$work/$commit.log"; echo "compare_release: FAIL, the build at $commit failed"; exit 1; }

status=0
expect=equal
for file in "$@"; do
  if [ "$file" = --differ ]; then
    expect=different
    continue
  fi
  if [ ! -e "$file" ] || [ ! -e "$source_dir/$file" ]; then
    echo "compare_release: $file is missing here or at $commit"
    status=1
    continue
  fi
  ours=$(sha256sum < "$file" | cut -c1-16)
  theirs=$(sha256sum < "$source_dir/$file" | cut -c1-16)
  if cmp -s "$file" "$source_dir/$file"; then found=equal; else found=different; fi
  echo "compare_release: $file $found ($ours here, $theirs at $commit), expected $expect"
  [ "$found" = "$expect" ] || status=1
done
if [ $status -eq 0 ]; then echo "compare_release: PASS"; else echo "compare_release: FAIL"; fi
exit $status
