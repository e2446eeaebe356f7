#!/usr/bin/env bash
# ============================================================================
# check_sha256.sh : files against recorded sha256 sums
# ============================================================================
# check_sha256.sh FILE SHA256 [FILE SHA256 ...]
# Prints one line a file and exits 1 on any file that is missing or differs.
set -uo pipefail
if [ $# -eq 0 ] || [ $(($# % 2)) -ne 0 ]; then
  echo "usage: check_sha256.sh FILE SHA256 [FILE SHA256 ...]" >&2
  exit 2
fi
status=0
while [ $# -gt 0 ]; do
  file=$1 want=$2
  shift 2
  if [ ! -f "$file" ]; then
    echo "MISSING  $file"
    status=1
    continue
  fi
  have=$(sha256sum "$file" | cut -d' ' -f1)
  if [ "$have" = "$want" ]; then
    echo "SAME     $file  $have"
  else
    echo "DIFFERS  $file  $have, recorded $want"
    status=1
  fi
done
exit $status
