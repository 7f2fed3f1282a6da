#!/bin/bash
set -u
views=$1
name=$2
cpus=${VIEW_CPUS:-0-7}
modes="func capture shift"

files="gds/$name.gds lef/$name.lef verilog/$name.v verilog/${name}_physical.v spef/${name}_nominal.spef lib/${name}_model.sdc"
for process in ss tt ff; do
    files="$files lib/${name}_$process.lib"
done
for mode in $modes; do
    files="$files sdc/${name}_$mode.sdc"
done

# spoiled copy, linked to the views but for the file it spoils
if [ -n "${LCE_SPOIL:-}" ]; then
    spoiled=$views.spoil
    rm -rf "$spoiled"
    for file in $files $(cd "$views" && ls logs/*.reference); do
        mkdir -p "$spoiled/$(dirname "$file")"
        [ -e "$views/$file" ] && ln -s "$(realpath "$views/$file")" "$spoiled/$file"
    done
    sdc=$spoiled/sdc/${name}_func.sdc
    rm -f "$sdc"
    case $LCE_SPOIL in
        missing)
            rm "$spoiled/lef/$name.lef"
            cp "$views/sdc/${name}_func.sdc" "$sdc" ;;
        empty)
            rm "$spoiled/spef/${name}_nominal.spef"
            : > "$spoiled/spef/${name}_nominal.spef"
            cp "$views/sdc/${name}_func.sdc" "$sdc" ;;
        source)
            { echo "source $(realpath flow/views_procs.tcl)"; cat "$views/sdc/${name}_func.sdc"; } > "$sdc" ;;
        clock)
            sed '0,/^create_clock/s/-period [0-9.]*/-period 9999.0000/' "$views/sdc/${name}_func.sdc" > "$sdc" ;;
        corner)
            rm "$spoiled/lib/${name}_ff.lib"
            cp "$views/lib/${name}_ss.lib" "$spoiled/lib/${name}_ff.lib"
            cp "$views/sdc/${name}_func.sdc" "$sdc" ;;
        port)
            port=$(sed -n 's/^set_output_delay .*\[get_ports {\([^}]*\)}\]$/\1/p' "$views/sdc/${name}_func.sdc" | head -1)
            awk -v tail="[get_ports {$port}]" \
                '!(index($0, "set_output_delay ") == 1 && substr($0, length($0) - length(tail) + 1) == tail)' \
                "$views/sdc/${name}_func.sdc" > "$sdc" ;;
        *)
            echo "unknown spoil $LCE_SPOIL"
            exit 2 ;;
    esac
    views=$spoiled
fi

# every view present and not empty
failed=0
for file in $files; do
    if [ ! -e "$views/$file" ]; then
        echo "FAIL $file is missing"
        failed=1
    elif [ ! -s "$views/$file" ]; then
        echo "FAIL $file is empty"
        failed=1
    fi
done
if [ $failed != 0 ]; then
    echo "FAIL constraints not read back, as views are missing"
    exit 1
fi

# timing models of their own corners
log=$views/logs/check_corners.log
LCE_VIEWS=$views LCE_NAME=$name taskset -c "$cpus" sta -no_splash -exit flow/views_corners.tcl > "$log" 2>&1
status=$?
grep -E "^(PASS|FAIL|out of order)" "$log" | sed "s/^/models: /"
if [ $status != 0 ] || ! grep -q "^PASS" "$log"; then
    grep -q "^FAIL" "$log" || echo "FAIL models: the check stopped without a verdict (exit $status), see $log"
    failed=1
fi

# each mode's constraints stand alone and read back alike
for mode in $modes; do
    log=$views/logs/check_$mode.log
    LCE_SDC=$views/sdc/${name}_$mode.sdc LCE_NETLIST=$views/verilog/$name.v LCE_REFERENCE=$views/logs/sdc_$mode.reference \
        taskset -c "$cpus" sta -no_splash -exit flow/views_check.tcl > "$log" 2>&1
    status=$?
    grep -E "^(PASS|FAIL|read back|written from)" "$log" | sed "s/^/$mode: /"
    if [ $status != 0 ] || ! grep -q "^PASS" "$log"; then
        grep -q "^FAIL" "$log" || echo "FAIL $mode: the check stopped without a verdict (exit $status), see $log"
        failed=1
    fi
done
exit $failed
