#!/bin/sh
# Writes a copy of the kit's antenna deck (ihp-sg13g2 KLayout rule decks,
# antenna.drc) in which a driver or diode protects a gate only from the
# metal layer that joins it: each layer's ratio is 0 where the gate's net,
# joined up to that layer, has more than 0.16 um2 of diffusion, and the
# deck's own flag, which counts a diode joined on any layer, is 0.
# usage: antenna_deck.sh OUT.drc
set -eu
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$1"
# each of the three edits must have taken
for pattern in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  if ! grep -qF "$pattern" "$1"; then
    echo "antenna_deck: the kit's deck has changed, edit not made: $pattern" >&2
    exit 1
  fi
done
