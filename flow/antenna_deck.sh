#!/bin/sh
set -e
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -f "$decks/antenna.drc"

# The kit's deck counts any driver or diode on a net from the first metal,
# and so passes a net that joins a memory pin through a higher layer. This
# copy counts each only from the metal layer that joins it.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$1"

# each edit must have matched once
test "$(grep -c "put('has_diode', 0)" "$1")" = 1
test "$(grep -c '"d" => diode, var =>' "$1")" = 1
test "$(grep -c 'area(d) > 0.16 ? 0 : area' "$1")" = 1
