#!/usr/bin/env bash
# Four-state reset simulation in Icarus Verilog that fails on any unknown control output after reset.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "reset-x: $*" >&2
    echo "RESET-X FAIL"
    exit 1
}

patch_file=""
build="$root/build/reset-x"
while [ $# -gt 0 ]; do
    case "$1" in
        # patch -p1 on a copy of rtl/ and models/, paths relative to the repository
        --patch)
            [ $# -ge 2 ] || fail "--patch needs a file"
            patch_file=$(realpath -e "$2") || fail "patch $2 not found"
            shift 2
            ;;
        --build)
            [ $# -ge 2 ] || fail "--build needs a directory"
            build=$(realpath -m "$2")
            shift 2
            ;;
        *)
            fail "unknown option $1"
            ;;
    esac
done

cd "$root" || fail "cannot enter $root"

# TOOLS AND INPUTS
command -v iverilog >/dev/null 2>&1 || fail "iverilog is not on PATH"
command -v vvp >/dev/null 2>&1 || fail "vvp is not on PATH"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_library="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cell_library" ] || fail "cell library model $cell_library not found"
[ -f tb/afe_x_tb.sv ] || fail "tb/afe_x_tb.sv not found"
[ -f rtl/afe.sv ] || fail "top rtl/afe.sv not found"

mkdir -p "$build" || fail "cannot create $build"
rm -rf "$build/patched" "$build/afe_x_tb.vvp" "$build/compile.log" "$build/simulation.log"

# SOURCE TREE, PATCHED COPY ON REQUEST
source_root="$root"
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "patch $patch_file not found"
    source_root="$build/patched"
    mkdir -p "$source_root"
    cp -r rtl models "$source_root/" || fail "cannot copy rtl/ and models/"
    patch -p1 -d "$source_root" --batch --forward <"$patch_file" >"$build/patch.log" 2>&1 ||
        { cat "$build/patch.log" >&2; fail "patch $patch_file does not apply"; }
    echo "reset-x: simulating rtl/ with $(basename "$patch_file") applied in $source_root"
fi

# CLOCK-GATE CELL MODEL
# The kit's model of ICGx1_ASAP7_75t_R and the latch primitive it uses are cut from the
# platform file into the work directory for every run. The file repeats the primitive
# under include guards, so only its first copy is taken.
cell_model="$build/ICGx1_ASAP7_75t_R.v"
awk '
    /^primitive altos_latch[ (]/ && !primitive { keep = 1; primitive = 1 }
    /^module ICGx1_ASAP7_75t_R[ (]/ { print "`timescale 1ns/10ps"; keep = 1; cell = 1 }
    keep { print }
    keep && /^(endprimitive|endmodule)/ { keep = 0 }
    END { if (!primitive || !cell) exit 1 }
' "$cell_library" >"$cell_model" || fail "ICGx1_ASAP7_75t_R or altos_latch not found in $cell_library"

# COMPILE
# Packages go first. The testbench comes before the RTL so its timescale covers the RTL files.
mapfile -t packages < <(ls "$source_root"/rtl/*_pkg.sv 2>/dev/null)
mapfile -t modules < <(ls "$source_root"/rtl/*.sv | grep -v '_pkg\.sv$')
mapfile -t macro_models < <(ls "$source_root"/models/*.v 2>/dev/null)
[ ${#modules[@]} -gt 0 ] || fail "no RTL files in $source_root/rtl"
[ ${#macro_models[@]} -eq 3 ] || fail "expected three macro models in models/, found ${#macro_models[@]}"

iverilog -g2012 -o "$build/afe_x_tb.vvp" -s afe_x_tb \
    tb/afe_x_tb.sv "${packages[@]}" "${modules[@]}" "${macro_models[@]}" "$cell_model" \
    >"$build/compile.log" 2>&1
compile_status=$?
cat "$build/compile.log"
# A "sorry" from Icarus means a construct was not fully handled, so it fails the check like
# an error. The one exception is a process made sensitive to a whole vector instead of a
# constant select of it, which only adds evaluations and leaves the results unchanged.
problem='(:[0-9]+: (syntax error|error|sorry)|error\(s\) during|I give up|failed assertion|Aborted)'
benign='sorry: constant selects in always_\* processes are not fully supported'
if [ $compile_status -ne 0 ] || grep -E "$problem" "$build/compile.log" | grep -qvE "$benign"; then
    first_problem=$(grep -E "$problem" "$build/compile.log" | grep -vE "$benign" | head -n 1)
    failed_files=$(grep -E "$problem" "$build/compile.log" | grep -vE "$benign" | sed -n 's/^\([^:]*\):[0-9]*:.*/\1/p' | sort -u | tr '\n' ' ')
    echo "reset-x: first problem: ${first_problem:-none reported, see $build/compile.log}" >&2
    fail "Icarus could not compile the design (status $compile_status); files with problems: ${failed_files:-none named}"
fi

# SIMULATE
timeout 600 vvp -n "$build/afe_x_tb.vvp" >"$build/simulation.log" 2>&1
simulation_status=$?
cat "$build/simulation.log"
[ $simulation_status -eq 0 ] || fail "vvp ended with status $simulation_status"
grep -qx 'RESET-X PASS' "$build/simulation.log" || fail "a control output is unknown after reset, or the run did not finish"
grep -q 'RESET-X FAIL' "$build/simulation.log" && fail "the testbench reported a failure"
exit 0
