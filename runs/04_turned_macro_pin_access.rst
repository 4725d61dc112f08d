Turned macros get no pin access
===============================

The first placement that passed (run D of the detailed placement record) had
the plan's floorplan: the ROB as a 2 x 2 block of turned ``fakeram_256x128``
(top row R90, pins south; bottom row R270, pins north) across a 15-um channel,
and the four ``fakeregfile_128x64`` banks R270 in a row at the south centre,
pins north. Every macro origin was moved along its pin edge so that the pins
sat on M5 tracks. Placement, the checks and the trial global route all passed
(figures in the runs table). The trial detailed route stopped in pin access::

    [ERROR DRT-0073] No access point for g_bank\[0\].u_bank/u_macro/rdata_out[0] (fakeregfile_128x64).
    [ERROR DRT-0073] No access point for u_rob/g_buffer\[0\].g_slot\[0\].u_sram/u_macro/rd_out[0] (fakeram_256x128).
    [ERROR DRT-0073] No access point for u_rob/g_buffer\[1\].g_slot\[0\].u_sram/u_macro/rd_out[0] (fakeram_256x128).

The router stops at the first pin without an access point in each kind of
instance, so these are the first failures, not the only ones. The upright
chunk buffers (``fakeram7_128x64``, R0) had access points for every pin.

The kit's macro pins are 24 x 24 nm squares of M4 on the pin edge. Upright,
an M4 wire leaves each pin along the M4 tracks, away from the macro. Turned,
the pin edge lies along the M4 tracks, so the only way in is a via to M5 on
the pin, and its M4 enclosure (46 x 24 nm, along the track) is larger than the
pin. Three trials on the same database gave the same three errors:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - pins on M5 tracks (as placed)
     - DRT-0073
   * - ``pin_access -via_in_pin_bottom_layer M4 -via_in_pin_top_layer M5``
     - DRT-0073
   * - ``pin_access -via_access_layer M5``
     - DRT-0073

The bank's M4 obstruction already stops 0.1 um short of its pin edge, so the
obstruction is not the cause for the banks.

We therefore redesigned the floorplan with every macro upright (see the
floorplan run after this one). The plan's turned ROB and bank rows are not
kept.
