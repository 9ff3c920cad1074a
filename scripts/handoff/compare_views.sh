#!/bin/bash
# Two writes of the same views, compared file by file. A SPEF carries the date
# of its writing, so its *DATE line is left out there.
set -o pipefail
first=$1
second=$2
if [ ! -d "$first" ] || [ ! -d "$second" ]; then
  echo "compare_views: FAIL: no folder $first or $second"
  exit 1
fi

status=0
diff -r -q -x logs -x '*.spef' "$first" "$second" || status=1

spefs=0
while read -r spef; do
  spefs=$((spefs + 1))
  if ! cmp -s <(grep -v '^\*DATE' "$first/$spef") <(grep -v '^\*DATE' "$second/$spef" 2>/dev/null); then
    echo "SPEF $first/$spef and $second/$spef differ apart from *DATE"
    status=1
  fi
done < <(cd "$first" && find . -name '*.spef' -not -path './logs/*')
if [ "$(cd "$second" && find . -name '*.spef' -not -path './logs/*' | wc -l)" -ne $spefs ]; then
  echo "$first and $second hold different SPEF files"
  status=1
fi

files=$(cd "$first" && find . -type f -not -path './logs/*' | wc -l)
if [ "$files" -eq 0 ]; then
  echo "compare_views: FAIL: nothing to compare in $first"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "compare_views: FAIL: $first and $second differ"
  exit 1
fi
echo "compare_views: $files files the same in $first and $second ($spefs SPEF without *DATE)"
