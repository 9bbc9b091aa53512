#!/usr/bin/env bash
# Reset timing check of fte_top (Icarus)
set -u
cd "$(dirname "$0")/../.."

# RESETS_OUT may name another output folder, as the self-test does
out=${RESETS_OUT:-build/resets}
time_limit=${RESETS_TIMEOUT:-300}
mkdir -p "$out"
passed=0
failed=0

pass() {
    passed=$((passed + 1))
    echo "resets: $1 passed"
}

fail() {
    failed=$((failed + 1))
    echo "resets: $1 FAILED${2:+: $2}"
}

finish() {
    echo "resets: $passed passed, $failed failed"
    [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
    exit
}

# check the tools
for tool in iverilog vvp timeout; do
    if ! command -v "$tool" > /dev/null; then
        fail "tools" "$tool is missing"
        finish
    fi
done
pass "tools"

# Copy the kit models of the cells that rtl/common instantiates, renamed from the
# kit's _R cells to the _L names that the RTL uses.
kit_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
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

# Gather the RTL. RESETS_RTL_OVERRIDE may name files, separated by spaces, that replace
# the RTL files of the same name for this run, such as a scratch copy with a fault put in.
rtl=(rtl/common/*.v rtl/stream/*.v rtl/top/*.v)
for replacement in ${RESETS_RTL_OVERRIDE:-}; do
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
    echo "resets: $replacement replaces the RTL file of that name"
done

# build; the PLL model and the write-replace SRAM models stand in for the macros
rm -f "$out/resets.vvp"
if iverilog -g2012 -s resets_tb -o "$out/resets.vvp" tests/resets/resets_tb.sv "${rtl[@]}" \
        tb/fte_pll_model.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v "$kit_file" \
        > "$out/build.log" 2>&1; then
    pass "build"
else
    fail "build" "see $out/build.log"
    tail -n 20 "$out/build.log"
    finish
fi

# run and show the progress
log="$out/resets.log"
unbuffered=""
if command -v stdbuf > /dev/null; then
    unbuffered="stdbuf -oL"
fi
start=$(date +%s)
{
    timeout "$time_limit" $unbuffered vvp -n "$out/resets.vvp" 2>&1
    echo "exit status $?"
} | tee "$log" | while IFS= read -r line; do
    echo "+$(( $(date +%s) - start ))s: ${line:0:240}"
done
echo "resets: simulation took $(( $(date +%s) - start )) s"

# tally the results
if ! grep -q '^RESETS DONE' "$log"; then
    fail "simulation" "it did not finish ($(grep '^exit status' "$log")); see $log"
elif ! grep -q '^exit status 0$' "$log"; then
    fail "simulation" "$(grep '^exit status' "$log"); see $log"
fi
if grep -q '^ERROR:' "$log"; then
    fail "RTL assertions" "$(grep -c '^ERROR:' "$log") failed, see $log"
fi
results=$(grep -c '^RESULT ' "$log")
if [ "$results" -ne 10 ]; then
    fail "results" "$results result lines, expected 10"
fi
if ! grep -q '^RESETS PASS' "$log"; then
    fail "summary" "$(grep '^RESETS [A-Z]*:' "$log" || echo "no summary line")"
fi
passed=$((passed + $(grep -c '^RESULT .* PASS ' "$log")))
failed=$((failed + $(grep -c '^RESULT .* FAIL' "$log")))
finish
