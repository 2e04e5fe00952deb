#!/bin/bash
# =============================================================================
# det_valid_no_reset.sh : decision stage without det_valid's reset
# =============================================================================

set -euo pipefail
if [ $# -ne 2 ]; then echo "usage: det_valid_no_reset.sh SOURCE COPY" >&2; exit 1; fi

sed '/det_valid <= 1'"'"'b0;/d' "$1" > "$2"
if cmp -s "$1" "$2"; then echo "det_valid_no_reset: no reset of det_valid found in $1" >&2; exit 1; fi
echo "det_valid_no_reset: removed $(diff "$1" "$2" | grep -c '^<') line from $(basename "$1")"
