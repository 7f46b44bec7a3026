#!/usr/bin/env bash
# Runs one of the project's own checks for CI: a measured miss passes only while signoff/pending lists it
set -uo pipefail
name=$1
shift

"$@"
status=$?

listed=0
if awk -v key="$name" '$1 == key { found = 1 } END { exit !found }' signoff/pending; then
    listed=1
fi

case $status in
    0)
        if [ $listed = 1 ]; then
            echo "FAIL: $name passes but signoff/pending still lists it"
            exit 1
        fi
        exit 0
        ;;
    1)
        if [ $listed = 1 ]; then
            echo "OPEN: $name missed and is listed in signoff/pending"
            exit 0
        fi
        echo "FAIL: $name missed and signoff/pending does not list it"
        exit 1
        ;;
    *)
        echo "FAIL: $name could not run (exit $status)"
        exit 1
        ;;
esac
