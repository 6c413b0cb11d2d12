#!/bin/bash
# Equivalence of release 2.0 against release 1.2, unit by unit
set -uo pipefail

THREADS=${THREADS:-4}
BUDGET=${BUDGET:-1800}
UNIT_BUDGET=${UNIT_BUDGET:-900}
JOBS=${JOBS:-"top topgate visbuf bcast seq lane update result"}
OUT=${1:?the output folder is missing}
HERE=$(cd "$(dirname "$0")" && pwd -P)
REPO=${REPO:-$(dirname "$HERE")}
REL20=${REL20:-$REPO}
REL12=${REL12:?REL12, the root of the 1.2 sources, is missing}
LIBDIR=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
RESET_CYCLES=20

# start a fresh folder
case "$OUT" in /*) ;; *) OUT=$PWD/$OUT ;; esac
rm -rf "$OUT" && mkdir -p "$OUT/src" || exit 1
OUT=$(cd "$OUT" && pwd -P)
echo "eq12: jobs $JOBS, $THREADS threads, budget ${BUDGET} s (units ${UNIT_BUDGET} s), in $OUT"

# list the libraries as the flow's equivalence check does
LIBS=$(ls "$LIBDIR"/asap7sc7p5t_*_LVT_SS_nldm_*.lib* "$LIBDIR"/asap7sc7p5t_*_SLVT_SS_nldm_*.lib* | grep -v FAKE)
LIBS="$LIBS $LIBDIR/fakeram_256x128.lib $LIBDIR/fakeram7_64x256.lib $LIBDIR/fakeram7_128x64.lib"
LIB_ARGS=()
for lib in $LIBS; do LIB_ARGS+=(--lib "$lib"); done
LIB_YAML=$(for lib in $LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')

# list the sources of both releases
# The 1.2 list names files below a checkout root (build/gcal_eco2/src/...), which REL12 stands for.
sed -e 's,//.*,,' -e 's,#.*,,' "$REL12/rtl/files.f" | grep -v '^+' | grep . \
    | sed "s,^build/gcal_eco2/src/,$REL12/," > "$OUT/src/rtl12.f"
sed -e 's,//.*,,' -e 's,#.*,,' "$REL20/rtl2/files.f" | grep -v '^+' | grep . \
    | sed "s,^,$REL20/," > "$OUT/src/rtl20.f"
for list in rtl12 rtl20; do
    while read -r file; do
        test -f "$file" || { echo "eq12: $file of $list is missing"; exit 1; }
    done < "$OUT/src/$list.f"
done
echo "eq12: $(wc -l < "$OUT/src/rtl12.f") files of 1.2, $(wc -l < "$OUT/src/rtl20.f") files of 2.0"

# write a job file: folder, clocks, constants, reset, budget
write_job() {
    local folder=$1 clocks=$2 constants=$3 reset=$4 budget=$5
    {
        echo "input_paths:"
        echo "  - ['in/golden.v', 'in/golden.v.boxes']"
        echo "  - ['in/candidate.v', 'in/golden.v.boxes']"
        echo "verilog_design1_top: '$TOP'"
        echo "verilog_design2_top: '$TOP'"
        echo "liberty_files: [$LIB_YAML]"
        echo "mode: replace"
        echo "golden_x: dont_care"
        echo "coarse_cells: true"
        echo "fine_cells: both"
        echo "clock: [$clocks]"
        echo "control_rule: off"
        echo "clock_gates: as_enables"
        test -n "$constants" && echo "constants: {$constants}"
        if [ -n "$reset" ]; then
            echo "reset: {$reset}"
            echo "reset_cycles: $RESET_CYCLES"
        fi
        echo "threads: $THREADS"
        echo "budget_wall_s: $budget"
        echo "report_json: report.json"
        echo "log_file: eqcheck.log"
    } > "$folder/job.yaml"
}

# run one job and record its verdict
run_job() {
    local name=$1 folder=$2 start status verdict
    start=$(date +%s)
    echo "eq12: $name: eqcheck started $(date -u +%H:%M:%S)"
    (cd "$folder" && eqcheck --config job.yaml) > "$folder/run.log" 2>&1
    status=$?
    verdict=$(grep -o '"verdict":"[A-Z-]*"' "$folder/report.json" 2>/dev/null | cut -d'"' -f4)
    grep -E 'diagnosis|Verdict' "$folder/eqcheck.log" 2>/dev/null | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /  /' | cut -c1-400
    echo "eq12: $name: exit $status, ${verdict:-no report}, $(( $(date +%s) - start )) s"
    printf '%-8s exit %s  %-16s %5s s\n' "$name" "$status" "${verdict:-no-report}" "$(( $(date +%s) - start ))" \
        >> "$OUT/summary.txt"
}

# move the 2.0 SRAM clock pins ahead of their gates
# The kit's SRAM model drives rd_out unknown on an edge with ce low, where a gated 2.0 SRAM holds its word, so
# the SRAM gates are left out as in the make target, and the SRAMs are compared at their pins.
move_sram_clocks() {
    local file=$1
    if grep -q '^  fakeram' "$file"; then
        python3 "$REPO/tools/sram_clocks.py" < "$file" > "$file.moved" && mv "$file.moved" "$file"
    fi
}

# lower a 2.0 reference to Yosys's one-bit cells
# The checker reads word-level cells in the golden alone and refuses an x in the candidate, so the 2.0
# reference is mapped to one-bit cells, with its x bits (defaults of cases and reads past the end of an
# array) taken as 0. The library cells stay as boxes. The job then needs fine_cells: both.
lower() {
    local folder=$1
    {
        echo "read_liberty -lib $LIBDIR/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
        echo "read_liberty -lib $LIBDIR/fakeram_256x128.lib $LIBDIR/fakeram7_64x256.lib $LIBDIR/fakeram7_128x64.lib"
        echo "read_verilog -icells $folder/in/reference20.v"
        echo "hierarchy -top $TOP"
        echo "techmap"
        echo "setundef -zero"
        echo "opt_clean"
        echo "stat"
        echo "write_verilog -noattr -noexpr $folder/in/candidate.v"
    } > "$folder/lower.ys"
    yosys -q -l "$folder/lower.log" -s "$folder/lower.ys" > /dev/null 2>&1 || { tail -5 "$folder/lower.log"; return 1; }
    echo "eq12: $(grep -m1 -E '^ +[0-9]+ cells$' "$folder/lower.log" | awk '{print $1}') one-bit cells in the candidate"
}

# whole design
if [[ " $JOBS " == *" whole "* ]]; then
    TOP=gcal
    folder=$OUT/whole
    mkdir -p "$folder/in"

    # write both references
    echo "eq12: whole: reference of 1.2"
    gatesyn ref --top gcal --threads "$THREADS" --remove-port scan_out --findings "$folder/in/findings12.txt" \
        "${LIB_ARGS[@]}" -o "$folder/in/golden.v" $(cat "$OUT/src/rtl12.f") > "$folder/ref12.log" 2>&1 \
        || { tail -5 "$folder/ref12.log"; exit 1; }
    echo "eq12: whole: reference of 2.0"
    gatesyn ref --top gcal --threads "$THREADS" --remove-port scan_out --findings "$folder/in/findings20.txt" \
        "${LIB_ARGS[@]}" -o "$folder/in/reference20.v" $(cat "$OUT/src/rtl20.f") > "$folder/ref20.log" 2>&1 \
        || { tail -5 "$folder/ref20.log"; exit 1; }
    move_sram_clocks "$folder/in/reference20.v" || exit 1
    lower "$folder" || exit 1

    # check
    write_job "$folder" "core_clk, apb_clk" "scan_en: 0, test_mode: 0" "core_rst_n: 0, apb_rst_n: 0" "$BUDGET"
    run_job whole "$folder"
fi

# wiring of the top: 2.0's gcal.sv around the units of 1.2
# Each 1.2 unit gets the ports that 2.0 adds, so only the top's own wiring differs from the golden. In job
# top the new ports stay unread; in job topgate the lanes and the update unit take their clock from a gate
# on free_clk and gate_enable instead of clk, so that the wiring of these ports is checked as well.
for variant in top topgate; do
    [[ " $JOBS " == *" $variant "* ]] || continue
    TOP=gcal
    folder=$OUT/$variant
    mkdir -p "$folder/in" "$folder/src"

    # build the source list
    grep -v -E '/gcal\.sv$' "$OUT/src/rtl12.f" > "$folder/src/files.f"
    grep -E '/gcal\.sv$' "$OUT/src/rtl20.f" >> "$folder/src/files.f"
    for unit in regs load visbuf bcast seq lane update result; do
        module=gcal_$unit
        options=""
        if [[ $unit == lane || $unit == update ]]; then
            options=--gated
            [[ $variant == topgate ]] && options="--gated --clock-from-gate"
        fi
        python3 "$HERE/eq12_wrap.py" --shell $options --module "$module" --out "$folder/src" \
            --golden "$(grep "/$module.sv" "$OUT/src/rtl12.f")" \
            --candidate "$(grep "/$module.sv" "$OUT/src/rtl20.f")" || exit 1
        sed -i "s,^.*/$module\.sv\$,$folder/src/$module.sv," "$folder/src/files.f"
    done

    # write both references
    echo "eq12: $variant: references"
    gatesyn ref --top gcal --threads "$THREADS" --remove-port scan_out --findings "$folder/in/findings12.txt" \
        "${LIB_ARGS[@]}" -o "$folder/in/golden.v" $(cat "$OUT/src/rtl12.f") > "$folder/ref12.log" 2>&1 \
        || { tail -5 "$folder/ref12.log"; exit 1; }
    gatesyn ref --top gcal --threads "$THREADS" --remove-port scan_out --findings "$folder/in/findings20.txt" \
        "${LIB_ARGS[@]}" -o "$folder/in/reference20.v" $(cat "$folder/src/files.f") > "$folder/ref20.log" 2>&1 \
        || { tail -5 "$folder/ref20.log"; exit 1; }
    lower "$folder" || exit 1

    # check
    write_job "$folder" "core_clk, apb_clk" "scan_en: 0, test_mode: 0" "core_rst_n: 0, apb_rst_n: 0" "$BUDGET"
    run_job "$variant" "$folder"
done

# units of the top, each under a wrapper with the ports of 1.2
# unit, clocks, reset, and whether its clock is gated at the top
UNITS="regs|apb_clk, core_clk|apb_rst: 1, core_rst: 1|
load|clk|rst: 1|
visbuf|clk||
bcast|clk|rst: 1, rst_pin_n: 0|
seq|clk|rst: 1, rst_pin_n: 0|
lane|free_clk|rst: 1, gate_enable: 1|gated
update|free_clk|rst: 1, gate_enable: 1|gated
result|clk|rst: 1|"

while IFS='|' read -r unit clocks reset gated; do
    [[ " $JOBS " == *" $unit "* ]] || continue
    module=gcal_$unit
    TOP=${module}_check
    folder=$OUT/$unit
    mkdir -p "$folder/in" "$folder/wrap"

    # wrap the unit of each release
    python3 "$HERE/eq12_wrap.py" --module "$module" ${gated:+--gated} --out "$folder/wrap" \
        --golden "$(grep "/$module.sv" "$OUT/src/rtl12.f")" --candidate "$(grep "/$module.sv" "$OUT/src/rtl20.f")" \
        || exit 1

    # write both references
    echo "eq12: $unit: references"
    gatesyn ref --top "$TOP" --threads "$THREADS" --findings "$folder/in/findings12.txt" "${LIB_ARGS[@]}" \
        -o "$folder/in/golden.v" $(cat "$OUT/src/rtl12.f") "$folder/wrap/golden.sv" > "$folder/ref12.log" 2>&1 \
        || { tail -5 "$folder/ref12.log"; exit 1; }
    gatesyn ref --top "$TOP" --threads "$THREADS" --findings "$folder/in/findings20.txt" "${LIB_ARGS[@]}" \
        -o "$folder/in/reference20.v" $(cat "$OUT/src/rtl20.f") "$folder/wrap/candidate.sv" \
        > "$folder/ref20.log" 2>&1 || { tail -5 "$folder/ref20.log"; exit 1; }
    move_sram_clocks "$folder/in/reference20.v" || exit 1
    lower "$folder" || exit 1

    # check
    constants=""
    grep -q '^ *input test_mode;' "$folder/in/golden.v" && constants="test_mode: 0"
    write_job "$folder" "$clocks" "$constants" "$reset" "$UNIT_BUDGET"
    run_job "$unit" "$folder"
done <<< "$UNITS"

# report
test -s "$OUT/summary.txt" || { echo "eq12: no job ran"; exit 1; }
echo "eq12: summary"
cat "$OUT/summary.txt"
! grep -v -q 'exit 0 ' "$OUT/summary.txt"
