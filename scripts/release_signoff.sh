#!/usr/bin/env bash
# usage: release_signoff.sh LOGS "BEFORE_SETS" "CONFIGS" "OWN_CHECK_SETS" "SET=CONFIG ..." ["FIRST_CONFIGS" "LAYOUTS"]
#
# Sign-off runs one configuration at a time in the background: FIRST_CONFIGS at once, on layouts already built,
# while the targets LAYOUTS build the rest, and CONFIGS in the order given once LAYOUTS and then BEFORE_SETS have
# run. The own checks of the layouts run beside the queue after that. A set that reads a sign-off run's
# parasitics or power waits for that run. Every set runs to its end whatever fails; the results go to
# LOGS/own_checks.txt and the verdicts to LOGS/NAME.log.
set -u

logs=$1
before_sets=$2
configs=$3
own_sets=$4
after_sets=$5
first_configs=${6:-}
layouts=${7:-}
make_command=${MAKE:-make}

mkdir -p "$logs"
rm -f "$logs"/*.done "$logs"/own_checks.txt

run_set() {
    local set=$1
    local start=$SECONDS
    if $make_command --no-print-directory -k "$set" > "$logs/$set.log" 2>&1; then
        result=pass
    else
        result=FAIL
    fi
    echo "$set $result $((SECONDS - start)) s" >> "$logs/own_checks.txt"
}

# sign-off queue
signoff_one() {
    local name=$1
    local start=$SECONDS
    signoff run "signoff/$name.toml" > "$logs/$name.log" 2>&1
    echo "$((SECONDS - start))" > "$logs/$name.done"
}
(
    for name in $first_configs; do
        signoff_one "$name"
    done
    while [ ! -e "$logs/layouts.done" ]; do
        sleep 20
    done
    for name in $configs; do
        signoff_one "$name"
    done
) &
queue=$!

if [ -n "$layouts" ]; then
    start=$SECONDS
    if $make_command --no-print-directory $layouts > "$logs/layouts.log" 2>&1; then
        echo "layouts pass $((SECONDS - start)) s" >> "$logs/own_checks.txt"
    else
        echo "layouts FAIL $((SECONDS - start)) s" >> "$logs/own_checks.txt"
    fi
fi
for set in $before_sets; do
    run_set "$set"
done
touch "$logs/layouts.done"

for set in $own_sets; do
    run_set "$set"
done

# sets that need a finished sign-off run, each as soon as its run is done
for pair in $after_sets; do
    set=${pair%%=*}
    name=${pair#*=}
    case " $first_configs $configs " in
        *" $name "*) ;;
        *) echo "$set FAIL 0 s (no sign-off run of $name is queued)" >> "$logs/own_checks.txt"; continue ;;
    esac
    while [ ! -e "$logs/$name.done" ]; do
        if ! kill -0 "$queue" 2> /dev/null && [ ! -e "$logs/$name.done" ]; then
            break
        fi
        sleep 20
    done
    if [ -e "$logs/$name.done" ]; then
        run_set "$set"
    else
        echo "$set FAIL 0 s (the sign-off queue ended before $name)" >> "$logs/own_checks.txt"
    fi
done
wait "$queue"

status=0
for name in $first_configs $configs; do
    verdict=$(tail -n 1 "$logs/$name.log" 2> /dev/null)
    echo "$name: ${verdict:-no verdict} ($(cat "$logs/$name.done" 2> /dev/null || echo '?') s)"
    case $verdict in
        "SIGNOFF PASS"*) ;;
        *) status=1 ;;
    esac
done
cat "$logs/own_checks.txt"
grep -q ' FAIL ' "$logs/own_checks.txt" && status=1
exit $status
