#!/usr/bin/env bash
# Usage: strict_deck.sh KIT_DECK OUTPUT
set -euo pipefail
kit_deck=$1
output=$2
deck_dir=$(cd "$(dirname "$kit_deck")" && pwd)

# The kit's deck sets a net's diode flag from any diffusion on the whole net, so a gate whose diode joins it
# only on a higher metal is judged against the limit with diode (20000). Here the flag is dropped, and each
# layer's ratio counts as zero once a diode joins the net at that layer or below. The files that the deck includes are
# still read from its own folder.
mkdir -p "$(dirname "$output")"
derived=$(mktemp "$output.XXXXXX")
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$kit_deck" > "$derived"

# EDITS MUST ALL APPLY
status=0
for expected in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var}) / area" \
    "script_dir = '$deck_dir'"; do
  count=$(grep -cF -- "$expected" "$derived" || true)
  if [ "$count" -ne 1 ]; then
    echo "FAIL antenna deck: '$expected' found $count times in the derived deck, expected once"
    status=1
  fi
done
if grep -qF 'area(d) > 0.16 ? 1 : 0' "$derived"; then
  echo "FAIL antenna deck: the diode flag of the kit's deck is still set"
  status=1
fi
if [ $status -ne 0 ]; then
  rm -f "$derived"
  exit 1
fi
chmod 644 "$derived"
mv "$derived" "$output"
