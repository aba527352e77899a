#!/usr/bin/env bash
# usage: release_signoff.sh LOGS "BEFORE_SETS" "CONFIGS" "OWN_CHECK_SETS" "SET=CONFIG ..."
#
# The sets of BEFORE_SETS run first, alone. Sign-off then runs one configuration at a time in the background, in the order given, while the own checks of the
# layouts run beside it. A set that reads a sign-off run's parasitics or power waits for that run. Every set
# runs to its end whatever fails; the results go to LOGS/own_checks.txt and the verdicts to LOGS/NAME.log.
set -u

logs=$1
before_sets=$2
configs=$3
own_sets=$4
after_sets=$5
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

for set in $before_sets; do
    run_set "$set"
done

# sign-off queue
(
    for name in $configs; do
        start=$SECONDS
        signoff run "signoff/$name.toml" > "$logs/$name.log" 2>&1
        echo "$((SECONDS - start))" > "$logs/$name.done"
    done
) &
queue=$!

for set in $own_sets; do
    run_set "$set"
done

# sets that need a finished sign-off run, each as soon as its run is done
for pair in $after_sets; do
    set=${pair%%=*}
    name=${pair#*=}
    case " $configs " in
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
for name in $configs; do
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
