#!/usr/bin/env bash
# =============================================================================
# test_check_m7_gds.sh  Reserved-track GDS check against synthetic layouts
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
python=${PYTHON_EXE:-python3}
out=$root/build/checks/m7_gds
mkdir -p "$out"
passed=0
failed=0

# ----------------------------------------------------------------------------- synthetic layouts
# The die starts at x = 1.000 um so that a check which ignores the die origin
# fails. Allowed M7 wires end exactly on the keep-out edge of their reserved
# neighbours, so the clean layout also tests the boundary.
if ! "$python" - "$out" <<'EOF'
import sys
import klayout.db as db

out = sys.argv[1]
die_x0, die_y0 = 1.000, 0.000
tracks = 20
die = db.DBox(die_x0, die_y0, die_x0 + 0.192 * tracks, die_y0 + 4.000)

def reserved(k):
    return die_x0 + 0.016 + 0.192 * k

def write(name, die_layer=(235, 0), m7=True, extra=()):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("sao_engine")

    def add(layer, box):
        top.shapes(layout.layer(*layer)).insert(box)

    if die_layer:
        add(die_layer, die)
    add((19, 0), db.DBox(die.left, 0.500, die.right, 0.518))
    add((80, 0), db.DBox(die.left, 3.500, die.right, 3.524))
    if m7:
        for k in range(tracks):
            for offset in (0.080, 0.144):
                x = die_x0 + offset + 0.192 * k
                add((70, 0), db.DBox(x - 0.016, 0.000, x + 0.016, 2.000))
        x = die_x0 + 0.112 + 0.192 * 5
        add((70, 0), db.DBox(x - 0.016, 3.000, x + 0.016, 3.200))
        add((65, 0), db.DBox(x - 0.009, 3.050, x + 0.009, 3.068))
        add((75, 0), db.DBox(x - 0.009, 3.130, x + 0.009, 3.148))
        x = die_x0 + 0.080 + 0.192 * 12
        add((70, 251), db.DBox(x - 0.016, 3.800, x + 0.016, 4.000))
        top.shapes(layout.layer(70, 2)).insert(db.DText("label_on_track", reserved(12), 2.500))
    for layer, box in extra:
        add(layer, box)
    layout.write(f"{out}/{name}.gds")

write("clean")
write("boundary_only", die_layer=(100, 0))
write("no_die", die_layer=None)
write("no_m7", m7=False)
write("wire_on_track", extra=[((70, 0), db.DBox(reserved(10) - 0.016, 0.000, reserved(10) + 0.016, 2.000))])
edge = reserved(8) - 0.048 + 0.00025
write("wire_grazing", extra=[((70, 0), db.DBox(edge - 0.032, 2.200, edge, 2.800))])
write("via_on_track", extra=[((75, 0), db.DBox(reserved(3) - 0.009, 3.300, reserved(3) + 0.009, 3.318))])
write("pin_on_track", extra=[((70, 251), db.DBox(reserved(15) - 0.016, 3.800, reserved(15) + 0.016, 4.000))])
EOF
then
    echo "MISS  synthetic layouts were not written"
    exit 1
fi

# Damaged inputs
printf 'not a stream file\n' >"$out/corrupt.gds"
echo "<technology><layer-map>layer_map('M7 : 70/0';'M7.PIN : 70/251';'V6 : 65/0';'DIEAREA : 235/0';'BOUNDARY : 100/0')</layer-map></technology>" \
    >"$out/no_v7.lyt"

# ----------------------------------------------------------------------------- cases
while read -r name gds top want options; do
    report=$out/$name.txt
    rm -f "$report"
    "$python" "$root/scripts/check_m7_gds.py" "$out/$gds" $top --report "$report" $options >/dev/null 2>&1
    status=$?
    got=$(tail -n 1 "$report" 2>/dev/null)
    code=1
    [[ $want == PASS ]] && code=0
    if [[ $got == "$want" && $status -eq $code ]]; then
        echo "ok    $name: $got"
        passed=$((passed + 1))
    else
        echo "MISS  $name: '${got:-no report}' with exit $status, expected $want"
        failed=$((failed + 1))
    fi
done <<EOF
clean           clean.gds          sao_engine  PASS
boundary_only   boundary_only.gds  sao_engine  PASS
die_x0_given    no_die.gds         sao_engine  PASS  --die-x0 1.000
die_x0_shifted  clean.gds          sao_engine  FAIL  --die-x0 1.096
no_die          no_die.gds         sao_engine  FAIL
no_m7           no_m7.gds          sao_engine  FAIL
wire_on_track   wire_on_track.gds  sao_engine  FAIL
wire_grazing    wire_grazing.gds   sao_engine  FAIL
via_on_track    via_on_track.gds   sao_engine  FAIL
pin_on_track    pin_on_track.gds   sao_engine  FAIL
missing_gds     absent.gds         sao_engine  FAIL
corrupt_gds     corrupt.gds        sao_engine  FAIL
wrong_top       clean.gds          sao_top     FAIL
no_v7_mapping   clean.gds          sao_engine  FAIL  --tech $out/no_v7.lyt
EOF

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
