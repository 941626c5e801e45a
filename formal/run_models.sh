#!/usr/bin/env bash
# Model check of the table-update protocol
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${FORMAL_BUILD:-$here/../build/formal}
threads=2
limit=300
failures=0
mkdir -p "$build"

for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

# Run one variant: model, name, constant settings, expected outcome.
# The outcome is "pass" or a text that the verifier must report as failed.
check() {
    local model=$1 name=$2 settings=$3 expect=$4
    local source=$build/$name.m binary=$build/$name log=$build/$name.log
    local script=() setting rc seconds states start

    for setting in $settings; do
        script+=(-e "s/^  ${setting%%=*} : .*;/  ${setting%%=*} : ${setting#*=};/")
    done
    sed "${script[@]}" "$here/$model.m" > "$source"

    printf '%-28s %-44s ' "$name" "$settings"
    if ! rumur --threads "$threads" --output "$source.c" "$source" > "$log.rumur" 2>&1; then
        echo "FAIL (rumur, see $log.rumur)"
        failures=$((failures + 1))
        return
    fi
    if ! cc -O2 -mcx16 -o "$binary" "$source.c" -lpthread > "$log.cc" 2>&1; then
        echo "FAIL (cc, see $log.cc)"
        failures=$((failures + 1))
        return
    fi

    start=$(date +%s)
    timeout "$limit" "$binary" > "$log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$log" | tail -1 | awk '{print $1}')

    if [ "$rc" -eq 124 ]; then
        echo "FAIL (time-out after ${limit} s)"
        failures=$((failures + 1))
    elif [ "$expect" = pass ]; then
        if [ "$rc" -eq 0 ] && grep -q 'No error found' "$log"; then
            echo "pass (${states:-?} states, ${seconds} s)"
        else
            echo "FAIL (rc $rc, see $log)"
            failures=$((failures + 1))
        fi
    elif [ "$rc" -ne 0 ] && grep -q -- "$expect" "$log"; then
        echo "fails as expected: $expect (${seconds} s)"
    else
        echo "FAIL (expected \"$expect\", rc $rc, see $log)"
        failures=$((failures + 1))
    fi
}

protocol_insertion="WITH_INSERTION=true WITH_AGING=false"
protocol_aging="WITH_INSERTION=false WITH_AGING=true"
pipeline_insertion="WITH_INSERTION=true WITH_AGING=false COMMANDS=2 READS=2"
pipeline_aging="WITH_INSERTION=false WITH_AGING=true COMMANDS=3 READS=2"

echo "== models"
check update_protocol protocol_insertion "$protocol_insertion FAULT=0" pass
check update_protocol protocol_aging "$protocol_aging FAULT=0" pass
check update_pipeline pipeline_insertion "$pipeline_insertion FAULT=0" pass
check update_pipeline pipeline_aging "$pipeline_aging FAULT=0" pass

# Each property must fail once on a broken rule
echo "== broken rules"
while read -r model part fault expect; do
    [ -z "$model" ] && continue
    case $model-$part in
        update_protocol-insertion) settings=$protocol_insertion ;;
        update_protocol-aging) settings=$protocol_aging ;;
        update_pipeline-insertion) settings=$pipeline_insertion ;;
        update_pipeline-aging) settings=$pipeline_aging ;;
    esac
    check "$model" "${model#update_}_${part}_fault$fault" "$settings FAULT=$fault" "$expect"
done <<'EOF'
update_protocol insertion 1 insertion overwrote a
update_protocol insertion 2 no key in two ways unless the control plane put one there
update_protocol insertion 3 insertion overwrote a control-plane entry
update_protocol insertion 6 no key in two ways unless the control plane put one there
update_protocol insertion 7 no key in two ways once software is idle
update_protocol insertion 11 inserted pointer is not the default read at pick
update_protocol insertion 12 insertion granted ahead of the control plane
update_protocol insertion 13 every request can drain
update_protocol insertion 14 conditional write overwrote another key
update_protocol insertion 15 read data with no read waiting
update_protocol aging 8 aging deleted a sticky entry
update_protocol aging 9 aging deleted an entry that is being hit
update_protocol aging 10 aging deleted an entry that is being hit
update_protocol aging 12 aging delete granted ahead of a higher priority
update_pipeline insertion 1 insertion overwrote a
update_pipeline insertion 2 no key in two ways unless the control plane put one there
update_pipeline insertion 3 insertion overwrote a
update_pipeline insertion 8 inserted pointer is not the default read at pick
update_pipeline insertion 9 insertion granted ahead of the control plane
update_pipeline insertion 10 every request can drain
update_pipeline aging 4 aging deleted a sticky entry
update_pipeline aging 5 aging deleted an entry that is being hit
update_pipeline aging 6 aging deleted an entry that is being hit
update_pipeline aging 7 a valid entry that is not sticky can age
update_pipeline aging 9 aging delete granted ahead of a higher priority
update_pipeline aging 11 aging deleted a sticky entry
EOF

if [ "$failures" -ne 0 ]; then
    echo "FAIL: $failures run(s) failed"
    exit 1
fi
echo "PASS: all models clean and every broken rule caught"
