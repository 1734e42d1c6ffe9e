..
   ========================================================================
   12_views.rst: hand-off views read back as a parent would
   ========================================================================

###################################################
Run 12: hand-off views read back as a parent would
###################################################

``make views`` was run on the routed database of run 10, whose DEF and GDS
are the inputs that the passing sign-off recorded. Because the mode
constraints were being changed in the working tree, the views of this run
were written from the constraints of the last commit, the ones that sign-off
passed with. It wrote the GDS, the abstract, twelve timing models (four modes
at three corners, one session each), the netlist, the SPEF files, sixteen
constraint files and the chain file, and then read them back. The whole
target took 1.5 minutes on 4 threads.

The read-back put the abstract and each model into an empty parent that
instantiates the block, with the mode's parent constraints at each corner,
and timed the netlist alone with its parasitics under the same constraints.
The first read-back applied no cell derate to the model instance, on the
view that the model's arcs already carry the block's 5%. The outputs then
read up to 23 ps more setup slack and 22 ps more hold slack than the
netlist, at every output, with the inputs within 1 ps. The model's setup and
hold checks carry the block's derates, and its clock-to-output arcs carry
none. The parent now derates the model instance like any cell, and every
port agrees within 1.8 ps.

.. code-block:: text

   model func slow: 96.4083251953125 ps setup, 54.85304260253906 ps hold
   flat func slow: 71.33869934082031 ps setup, 43.26710510253906 ps hold
   func    slow    96.4 cpl_data[21]    96.5 cpl_data[21]   54.9 apb_paddr[9]   55.5 apb_paddr[9]
   func    fast   271.1 desc_ready     271.0 desc_ready     18.1 apb_paddr[8]   19.2 apb_paddr[8]
   func    slow    setup core_rst_n       model    1027.3  flat     829.1
   func    slow    setup scan_in[9]       model     380.8  flat     301.5

The worst slack of the flat session is inside the block (71.3 ps at the
slow corner), not at a port. The table gives the largest difference between
the model and the netlist at a port of ``func``, outside the bounds
described below.

=========================  ====================  ====================
Model above netlist        Model not derated     Model derated
=========================  ====================  ====================
Setup, slow                +23.0 ps (scan_out)   +0.5 ps
Hold, slow                 +22.1 ps (scan_out)   +0.9 ps
Setup, fast                +12.4 ps (scan_out)   +0.8 ps
Hold, fast                 +11.9 ps (scan_out)   +1.3 ps
Largest either way         23.0 ps               1.7 ps
=========================  ====================  ====================

A model cannot keep a bound that ignores clock latency, because its check
arcs count the clock tree. The three reset ports in ``func`` and ``bist``,
and ``scan_in[9]`` and ``scan_in[10]`` in ``func``, ``capture`` and
``bist`` (they reach TAP flops under the crossing bound), read 45 to 198 ps
more slack through the model. Their slack on the netlist is at least
301 ps. The integration datasheet lists them.

Read under a parent instance, the SPEF's port nets did not join their
drivers in this timer (361 nets warned), so the flat timing is taken on the
block alone. Flat timing of a real parent should check the same.

The abstract and the other views agreed with each other, as the read-back
printed.

.. code-block:: text

   LEF dholak_kvc.lef: 168.21 x 168.21 um, 443 signal pins, supply pins VDD VSS
     M7     148.21 0.00 168.21 20.00
     M8     none
   GDS dholak_kvc.gds: top cell dholak_kvc, 168.21 x 168.21 um, same bytes as build/gds/dholak_kvc.gds
     cells without layout: fakeram7_128x64 fakeram_256x64 fakeregfile_128x64
   SPEF dholak_kvc_slow.spef: design dholak_kvc, 443 ports as in the LEF
   chain_view.py: 16 chains, 15313 flops, 12 lockup latches
   chain_view.py: every chain matches the stitch order of build/place/chains.txt

The chains traced in the routed netlist hold 12 lockup latches (one each in
chains 9 and 10, two in chain 11, four each in chains 12 and 13).

``make gate-results`` ran the project's netlist benches on the view netlist
and gathered these lines.

.. code-block:: text

   PASS  chain  0: pattern out after 958 shifts, not inverted, 160 bits compared
   PASS  chain 15: pattern out after 957 shifts, inverted, 161 bits compared
   scan_shift_tb: PASS, all 16 chains shift as defined
   xcheck_tb: PASS, all 12 one-bit outputs known from 0 cycles after their reset on, over 2400 ns
   PASS  IDCODE reads 1d4c7001 (expected 1d4c7001)
   PASS  Capture-IR shifts out 0001 (expected 0001)
   PASS  clean memories pass (status 0007: pass 1, macro 0, address 0)
   PASS  failing macro 6 (expected 6)
   PASS  first failing address 255 (expected 255)
   PASS  failing macro 9 (expected 9)
   PASS  first failing address 64 (expected 64)
   PASS  failing macro 12 (expected 12)
   PASS  first failing address 127 (expected 127)
     IDCODE         checked
     BYPASS         not checked by any netlist bench
     BIST register  checked

Each new script was seen to fail on a bad input. The comparison failed on
an abstract with ``apb_psel`` moved to the west edge and on a port report
without ``desc_ready``. The constraint writer failed on a constraint file
with a command that it has no rule for (``set_multicycle_path``), the chain
writer on a stitch file one flop short in chain 0, and the gathering of the
bench logs on a folder without logs.

Left unchecked here are the BYPASS instruction and an IDCODE loaded by an
instruction scan on the netlist, the min-RC corner (the kit's one set of
extraction rules serves both files), the ``scan_en`` settle time (no
analysis file yet, so the chain file reads ``unknown``), and views of the
constraints now in the working tree.
