#!/usr/bin/env bash
# Runs a stage unless the content of its inputs and its command are unchanged since its last run.
# Usage: stage.sh STAMP INPUT... -- COMMAND...
set -u
stamp=$1; shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do inputs+=("$1"); shift; done
[ "${1:-}" = "--" ] || { echo "stage.sh: missing --" >&2; exit 2; }
shift
for f in "${inputs[@]}"; do
  [ -f "$f" ] || { echo "stage.sh: missing input $f" >&2; exit 2; }
done
hash=$( { cat "${inputs[@]}"; printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp.hash" ] && [ "$(cat "$stamp.hash")" = "$hash" ] && [ -f "$stamp.rc" ]; then
  echo "stage $(basename "$stamp"): inputs unchanged, result kept (rc $(cat "$stamp.rc"))"
  exit "$(cat "$stamp.rc")"
fi
rm -f "$stamp.hash" "$stamp.rc"
"$@"
rc=$?
echo "$rc" > "$stamp.rc"
echo "$hash" > "$stamp.hash"
exit "$rc"
