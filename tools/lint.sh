#!/bin/sh
# ===========================================================================
# lint.sh : gatesyn lint of a design under the chip rules
# ===========================================================================

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
synthesis=${SYNTHESIS_TOOL:-$(sed -n 's/^SYNTHESIS_TOOL *?*= *//p' "$root/tools/tools.mk")}

top=
files=
trusted=
log=
while [ $# -gt 0 ]; do
  case $1 in
    --top)     top=$2; shift 2 ;;
    --files)   files=$2; shift 2 ;;
    --trusted) trusted="$trusted --ours $2"; shift 2 ;;
    --log)     log=$2; shift 2 ;;
    *)         break ;;
  esac
done

if [ -z "$top" ] || [ -z "$files" ] || [ -z "$log" ]; then
  echo "usage: tools/lint.sh --top TOP --files LIST --log LOG [--trusted FILE ...]" >&2
  exit 2
fi

# The chip rules refuse a second driver of any bit, loops and undriven
# signals, among others. Models of the kit's cells and macros are read as
# trusted files and are not judged.
status=0
$synthesis lint --top "$top" --rules chip $trusted $(grep -v '^\s*$' "$files") \
  > "$log" 2>&1 || status=$?
grep '^ERROR' "$log" | head -20 || true
exit $status
