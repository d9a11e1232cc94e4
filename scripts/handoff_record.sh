#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# handoff_record.sh
# Source records of the hand-off views
# ---------------------------------------------------------------------------
set -euo pipefail

step=$1
view=$2
shift 2

case $step in

# ---- before the tool ------------------------------------------------------
# The sources are hashed before the tool starts, so that a database rewritten
# during the session does not pass as the view's source.
begin)
    mkdir -p "$(dirname "$view")"
    rm -f "$view" "$view.source" "$view.partial"
    for source in "$@"; do
        if [[ ! -s $source ]]; then
            echo "handoff: $source is missing or empty, so $view cannot be written" >&2
            exit 1
        fi
    done
    sha256sum "$@" | awk '{ print "source", $2, $1 }' > "$view.source.partial"
    ;;

# ---- after the tool -------------------------------------------------------
# A text view carries its record, and the lines of an optional header file,
# as comments at its top. A binary view has its record beside it only.
seal)
    opening=${1:-}
    closing=${2:-}
    header=${3:-}
    if [[ ! -s $view.partial ]]; then
        echo "handoff: $view was not written or is empty" >&2
        rm -f "$view.partial" "$view.source.partial"
        exit 1
    fi
    if [[ -n $opening ]]; then
        {
            sed "s|^|$opening |; s|\$| $closing|" "$view.source.partial"
            if [[ -n $header ]]; then sed "s|^|$opening |; s|\$| $closing|" "$header"; fi
            cat "$view.partial"
        } > "$view"
        rm "$view.partial"
    else
        mv "$view.partial" "$view"
    fi
    { cat "$view.source.partial"; sha256sum "$view" | awk '{ print "view", $2, $1 }'; } > "$view.source"
    rm "$view.source.partial"
    ;;
*)
    echo "handoff_record.sh: unknown step $step" >&2
    exit 2
    ;;
esac
