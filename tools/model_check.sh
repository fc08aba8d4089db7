#!/bin/bash
# usage: tools/model_check.sh WORK_DIR TOP DEPTH ITEM...
# Proves the assertions of TOP by k-induction with the open model checker,
# every clock and latch taken as it is (each input may change at every step).
# Each ITEM is KIND:FILE. lib: cell functions from a Liberty file; model:
# Verilog with formal extensions ($anyseq, $global_clock), read before the
# design; rtl: SystemVerilog elaborated together from the top; net: a
# netlist. CHECK_CUT lists wires whose drivers are replaced by free values
# after flattening; CHECK_DROP lists cell types that are deleted before the
# hierarchy is checked (cells with no pins); CHECK_BUDGET (s, default 1800)
# bounds the run.
# Exit 0 on a proof, 1 where an assertion fails, 2 on anything else (no
# answer within the depth, the budget running out, a design that does not
# read).
set -euo pipefail
work=$(realpath -m "$1")
top=$2
depth=$3
shift 3
budget=${CHECK_BUDGET:-1800}

reads=()
rtl=()
for item in "$@"; do
    kind=${item%%:*}
    file=$(realpath "${item#*:}")
    case $kind in
        lib) reads+=("read_liberty -ignore_miss_func -ignore_miss_dir $file") ;;
        model) reads+=("read_verilog -formal -sv $file") ;;
        net) reads+=("read_verilog $file") ;;
        rtl) rtl+=("$file") ;;
        *) echo "model_check: unknown kind $kind" >&2; exit 4 ;;
    esac
done
if [ ${#rtl[@]} -gt 0 ]; then
    reads+=("read_slang --top $top ${rtl[*]}")
fi

cuts=()
for wire in ${CHECK_CUT:-}; do
    cuts+=("select -assert-any w:$wire" "cutpoint w:$wire")
done

rm -rf "$work"
mkdir -p "$work"
{
    printf '[options]\nmode prove\ndepth %s\nmulticlock on\ntimeout %s\n\n' "$depth" "$budget"
    printf '[engines]\nsmtbmc yices\n\n[script]\n'
    printf '%s\n' "${reads[@]}"
    for cell in ${CHECK_DROP:-}; do
        printf 'delete t:%s\n' "$cell"
    done
    printf 'proc\nhierarchy -check -top %s\nflatten\n' "$top"
    [ ${#cuts[@]} -eq 0 ] || printf '%s\n' "${cuts[@]}"
    printf 'opt_clean\n'
} > "$work/proof.sby"

cd "$work"
status=0
timeout $((budget + 120)) sby -f proof.sby > sby.log 2>&1 || status=$?
grep -E 'summary|DONE|Assert failed|ERROR' sby.log || true
if [ $status -eq 0 ] && grep -q 'DONE (PASS' sby.log; then
    echo "model_check: proved"
    exit 0
elif grep -q 'DONE (FAIL' sby.log; then
    echo "model_check: assertion fails: $(grep -m1 -o 'Assert failed in .*' sby.log)"
    exit 1
fi
echo "model_check: no answer (exit $status)"
exit 2
