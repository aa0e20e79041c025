#!/bin/bash
# deliberate test bug: the base partition's layout, abstract and timing views
# stand in for revision 02h's, as a top built from fixed partition paths
# would take them
set -eu
cp build/nfc_channel/6_final.gds build/nfc_channel_eco/6_final.gds
for view in nfc_channel.lef nfc_channel_slow.lib nfc_channel_typ.lib nfc_channel_fast.lib; do
    cp build/nfc_channel/views/$view build/nfc_channel_eco/views/$view
done
