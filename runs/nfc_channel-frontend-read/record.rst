Key-equation locator write read differently by the synthesis front end
======================================================================

The first mutant run of the channel (``signoff run signoff/nfc_channel.toml --only mutants,coverage``,
commit 7161296) stopped before drawing any mutant, because the reference run of ``test=bch`` failed
on the RTL as Yosys reads it:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 52 s
           error run: with no mutant on, run test=bch of nfc_channel_tb does not pass on the RTL as
           Yosys reads it: BENCH FAIL, after: ERROR cycle 9913: buffer 00101 sector 1 byte 30: 17,
           expected 13

The other eight runs passed, so the difference was in error correction. ``chan_page_buf`` and its
children were read with ``read_slang``, processed with ``proc``, written back and simulated against
the RTL in one bench, with every common register compared each cycle. The first difference was the
key-equation locator: in the update phase at step 4 both copies had zero products, yet the read-back
copy wrote 1EBh into the top coefficient. The write was ``locator[13 * step +: 13] <= updated_term``,
a part-select at a computed offset next to fixed-slice writes of ``correction`` in the same case.

The write now uses one fixed slice per step. With that change the read-back copy passes ``test=bch``,
and all nine channel runs pass on the RTL. Coverage in the same run had passed (three of three items)
before the change.
