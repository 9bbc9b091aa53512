#!/usr/bin/env bash
# Four-state simulation of fte_top, on the RTL or on the final netlists
#
# FOURSTATE_NETLIST=VARIANT simulates the final netlists of both levels of that flow
# variant (build/flow/results/asap7/LEVEL/VARIANT/6_final.odb) in place of the RTL, with
# the kit's cell models (tests/fourstate/netlist_models.py). FOURSTATE_TOP_NETLIST may
# name a netlist file that stands in for the top's, as the self-test does.
# FOURSTATE_INIT=random or random-inverted starts every state element of the netlists
# from a known value in place of unknown (see netlist_models.py). FOURSTATE_DEFINES
# passes extra defines to the testbench.
set -u
cd "$(dirname "$0")/../.."
# FOURSTATE_OUT may name another output folder, as the self-test does
netlist_variant=${FOURSTATE_NETLIST:-}
init=${FOURSTATE_INIT:-x}
if [ -n "$netlist_variant" ]; then
    out=${FOURSTATE_OUT:-build/fourstate/$netlist_variant${FOURSTATE_INIT:+-$init}}
    time_limit=${FOURSTATE_TIMEOUT:-7200}
else
    out=${FOURSTATE_OUT:-build/fourstate}
    time_limit=${FOURSTATE_TIMEOUT:-600}
fi
mkdir -p "$out"
passed=0
failed=0

pass() {
    passed=$((passed + 1))
    echo "fourstate: $1 passed"
}

fail() {
    failed=$((failed + 1))
    echo "fourstate: $1 FAILED${2:+: $2}"
}

finish() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
    exit
}

# check the tools
tools="iverilog vvp python3 timeout"
if [ -n "$netlist_variant" ]; then
    tools="$tools openroad"
fi
for tool in $tools; do
    if ! command -v "$tool" > /dev/null; then
        fail "tools" "$tool is missing"
        finish
    fi
done
pass "tools"

kit_dir="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell"
sources=()
defines=()
for define in ${FOURSTATE_DEFINES:-}; do
    defines+=("-D$define")
done

if [ -n "$netlist_variant" ]; then
    # Write the final netlists of both levels, without the physical-only cells
    for level in fte_top fte_stream; do
        odb="build/flow/results/asap7/$level/$netlist_variant/6_final.odb"
        netlist="$out/${level}_6_final.v"
        if [ "$level" = fte_top ] && [ -n "${FOURSTATE_TOP_NETLIST:-}" ]; then
            if [ ! -s "$FOURSTATE_TOP_NETLIST" ]; then
                fail "$level netlist" "$FOURSTATE_TOP_NETLIST is missing or empty"
                finish
            fi
            netlist="$FOURSTATE_TOP_NETLIST"
            echo "fourstate: $netlist stands in for the top's netlist"
        elif [ ! -f "$odb" ]; then
            fail "$level netlist" "$odb does not exist"
            finish
        else
            rm -f "$netlist"
            if ! SCAN_NETLIST_ODB="$odb" SCAN_NETLIST_OUT="$netlist" openroad -no_init -no_splash -exit \
                    tests/scan/write_netlist.tcl > "$out/${level}_netlist.log" 2>&1 || [ ! -s "$netlist" ]; then
                fail "$level netlist" "write_verilog failed, see $out/${level}_netlist.log"
                finish
            fi
        fi
        pass "$level netlist ($netlist)"
        sources+=("$netlist")
    done
    kit_file="$out/netlist_cells.v"
    if python3 tests/fourstate/netlist_models.py --init "$init" --kit "$kit_dir" --out "$kit_file" "${sources[@]}" \
            > "$out/netlist_cells.log" 2>&1; then
        pass "kit models ($(cat "$out/netlist_cells.log"))"
    else
        fail "kit models" "$(cat "$out/netlist_cells.log")"
        finish
    fi
    defines+=("-DFOURSTATE_NETLIST")
else
    # Copy the kit models of the cells that rtl/common instantiates, renamed from the
    # kit's _R cells to the _L names that the RTL uses.
    cells=$(grep -oh '\b[A-Za-z0-9]*_ASAP7_75t_L\b' rtl/common/*.v | sort -u)
    kit_file="$out/kit_cells.v"
    if [ ! -d "$kit_dir" ] || [ -z "$cells" ]; then
        fail "kit models" "no kit models under '$kit_dir' or no kit cell in rtl/common"
        finish
    fi
    {
        echo "// run-time copy of ASAP7 kit models, _R renamed to _L"
        awk '$1 == "primitive" { name = $2; on = !seen[name]++ } on { print } /^endprimitive/ { on = 0 }' "$kit_dir"/asap7sc7p5t_SEQ_RVT_*.v
    } > "$kit_file"
    missing=""
    for cell in $cells; do
        kit_cell="${cell%_L}_R"
        found=$(awk -v name="$kit_cell" '$1 == "module" && $2 == name { on = 1 } on { print } on && /^endmodule/ { exit }' "$kit_dir"/*.v)
        if [ -z "$found" ]; then
            missing="$missing $kit_cell"
            continue
        fi
        {
            echo '`timescale 1ns/10ps'
            echo '`celldefine'
            echo "$found" | sed "s/\b$kit_cell\b/$cell/"
            echo '`endcelldefine'
        } >> "$kit_file"
    done
    if [ -n "$missing" ]; then
        fail "kit models" "not found in the kit:$missing"
        finish
    fi
    pass "kit models ($(echo $cells | wc -w) cells)"
fi

# write the case from the reference model
rm -rf "$out/case"
if PYTHONDONTWRITEBYTECODE=1 python3 tests/fourstate/gen_case.py --out "$out/case" > "$out/case.log" 2>&1; then
    pass "case from the reference model"
else
    fail "case from the reference model" "see $out/case.log"
    tail -n 20 "$out/case.log"
    finish
fi

if [ -z "$netlist_variant" ]; then
    # Gather the RTL. FOURSTATE_RTL_OVERRIDE may name files, separated by spaces, that
    # replace the RTL files of the same name for this run, such as a scratch copy with
    # a fault put in.
    rtl=()
    for file in rtl/common/*.v rtl/stream/*.v rtl/top/*.v; do
        rtl+=("$file")
    done
    for replacement in ${FOURSTATE_RTL_OVERRIDE:-}; do
        if [ ! -f "$replacement" ]; then
            fail "override" "$replacement does not exist"
            finish
        fi
        replaced=0
        for index in "${!rtl[@]}"; do
            if [ "$(basename "${rtl[$index]}")" = "$(basename "$replacement")" ]; then
                rtl[$index]="$replacement"
                replaced=1
            fi
        done
        if [ "$replaced" -eq 0 ]; then
            fail "override" "no RTL file is named $(basename "$replacement")"
            finish
        fi
        echo "fourstate: $replacement replaces the RTL file of that name"
    done
    sources=("${rtl[@]}")
fi

# build; the PLL model and the write-replace SRAM models stand in for the macros
rm -f "$out/fourstate.vvp"
if iverilog -g2012 "${defines[@]}" -s fourstate_tb -o "$out/fourstate.vvp" tests/fourstate/fourstate_tb.sv "${sources[@]}" \
        tb/fte_pll_model.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v "$kit_file" \
        > "$out/build.log" 2>&1; then
    pass "build"
else
    fail "build" "see $out/build.log"
    tail -n 20 "$out/build.log"
    finish
fi

# Run both tests at once, one thread each, and show their progress.
run_test() {
    local test=$1
    {
        timeout "$time_limit" $unbuffered vvp -n "$out/fourstate.vvp" +test="$test" +case="$out/case/$test" 2>&1
        echo "exit status $?"
    } | tee "$out/$test.log" | grep --line-buffered -E '^\[|^FAIL|^    |^RESULT|^exit status' | while IFS= read -r line; do
        echo "$test +$(( $(date +%s) - start ))s: ${line:0:240}"
    done
}

unbuffered=""
if command -v stdbuf > /dev/null; then
    unbuffered="stdbuf -oL"
fi
start=$(date +%s)
tests=(resets sram)
for test in "${tests[@]}"; do
    run_test "$test" &
done
wait
echo "fourstate: simulations took $(( $(date +%s) - start )) s"

# tally the results
for test in "${tests[@]}"; do
    log="$out/$test.log"
    if ! grep -q '^FOURSTATE DONE' "$log"; then
        fail "$test simulation" "it did not finish ($(grep '^exit status' "$log")); see $log"
    fi
    case "$test" in
        resets) wanted=7 ;;
        sram) wanted=4 ;;
    esac
    results=$(grep -c '^RESULT ' "$log")
    if [ "$results" -ne "$wanted" ]; then
        fail "$test results" "$results result lines, expected $wanted"
    fi
    passed=$((passed + $(grep -c '^RESULT .* PASS$' "$log")))
    failed=$((failed + $(grep -c '^RESULT .* FAIL' "$log")))
done
finish
