#!/bin/bash
# Checks of every landing: function at both levels, layout of both levels
# through routing with the early sign-off and the floorplan checks, revision
# A's spare pool and revision B by metal alone on it, and equivalence of the
# routed netlists.
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), log $out/$name.log"
        tail -20 "$out/$name.log" | sed 's/^/      /'
    fi
}

# function checks run beside the layout, four cores each
function_check() {
    signoff run "signoff/$1.toml" --only lock,design,bench,coverage,mutants -j 4 --out "$out/$1_function"
}
function_check ppc_slice > "$out/ppc_slice_function.log" 2>&1 &
slice_function=$!
function_check ppc_top > "$out/ppc_top_function.log" 2>&1 &
top_function=$!

# slice layout: placement with its checks, then the tree, routing and GDS
step slice_place make place LEVEL=ppc_slice
step slice_floorplan make check LEVEL=ppc_slice
step slice_slack python3 flow/check_slack.py ppc_slice
step slice_layout_checks signoff run signoff/ppc_slice.toml --only placement,macros,grid \
    -D layout=build/ppc_slice/ppc_slice_placed --out "$out/slice_layout"
step slice_early signoff run signoff/ppc_slice.toml --early build/ppc_slice/ppc_slice_placed.def \
    --out "$out/slice_early"
step slice_route make finish final LEVEL=ppc_slice
step slice_routed_report make routed_report LEVEL=ppc_slice
step slice_routed_slack python3 flow/check_slack.py ppc_slice --stage routed

# top layout on the routed slice's views, then revision A's spare pool
step slice_views make abstract LEVEL=ppc_slice
step spare_pool make spare_pool spare_pool_views spare_pool_check
step top_place make place LEVEL=ppc_top
step top_floorplan make check LEVEL=ppc_top
step top_slack python3 flow/check_slack.py ppc_top
step top_early signoff run signoff/ppc_top.toml --early build/ppc_top/ppc_top_placed.def \
    --out "$out/top_early"
step top_route make finish final LEVEL=ppc_top
step top_routed_report make routed_report LEVEL=ppc_top
step top_routed_slack python3 flow/check_slack.py ppc_top --stage routed

# scan shift through every chain and known control outputs after reset
step slice_scan make scan_check LEVEL=ppc_slice
step top_scan make scan_check LEVEL=ppc_top
step slice_xcheck make xcheck LEVEL=ppc_slice
step top_xcheck make xcheck LEVEL=ppc_top

# revision B by metal alone on the pool, with the grid unchanged
step revb_metal make revb_eco revb_grid_check

# equivalence of the last netlists with the RTL
step slice_equivalence make equiv LEVEL=ppc_slice
step top_equivalence make equiv LEVEL=ppc_top

wait_function() {
    wait "$1"
}
step slice_function wait_function $slice_function
cat "$out/ppc_slice_function.log" >> "$out/slice_function.log"
step top_function wait_function $top_function
cat "$out/ppc_top_function.log" >> "$out/top_function.log"
tail -n 12 "$out/ppc_slice_function.log" "$out/ppc_top_function.log"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
