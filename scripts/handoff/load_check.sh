#!/usr/bin/env bash
# Hand-off view load check
# Usage: scripts/handoff/load_check.sh FILE...
# Each LEF is read in OpenROAD after the kit's technology LEF, and each
# Liberty file in OpenSTA, one file a session.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)

if [ $# -eq 0 ]; then
    echo "load_check: FAIL no files to load"
    exit 1
fi
if [ -z "${FLOW_HOME:-}" ]; then
    echo "load_check: FAIL FLOW_HOME is not set, so the kit's technology LEF cannot be found"
    exit 1
fi
export LOAD_TECH_LEF=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
logs=$(mktemp -d)
trap 'rm -rf "$logs"' EXIT

failed=0
for view in "$@"; do
    log=$logs/$(basename "$view").log
    case $view in
        *.lef) command=(openroad -no_init -exit "$here/load_view.tcl") ;;
        *.lib) command=(sta -no_splash -exit "$here/load_view.tcl") ;;
        *)
            echo "load_check: FAIL $view: neither LEF nor Liberty"
            failed=$((failed + 1))
            continue
            ;;
    esac
    if [ ! -s "$view" ]; then
        echo "load_check: FAIL $view: missing or empty"
        failed=$((failed + 1))
        continue
    fi

    # Load the view, with a time-out
    LOAD_VIEW=$view timeout 600 "${command[@]}" > "$log" 2>&1
    code=$?
    loaded=$(grep -m 1 '^load_check: loaded ' "$log" | sed 's/^load_check: loaded //')
    errors=$(grep -E '^(Error|\[ERROR|load_check: error)' "$log" | head -3 | paste -sd ';' | sed 's/;/; /g')
    warnings=$(grep -c -E '^(Warning|\[WARNING)' "$log")
    if [ $code -eq 0 ] && [ -n "$loaded" ] && [ -z "$errors" ]; then
        echo "load_check: PASS $view: $loaded, $warnings warnings"
    else
        if [ $code -eq 124 ]; then
            errors="timed out after 600 s"
        fi
        echo "load_check: FAIL $view: exit code $code, ${errors:-no error line but nothing loaded}"
        failed=$((failed + 1))
    fi
done

if [ $failed -ne 0 ]; then
    echo "load_check: FAIL $failed of $# views did not load"
    exit 1
fi
echo "load_check: PASS all $# views loaded"
