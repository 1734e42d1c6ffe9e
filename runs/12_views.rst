..
   ========================================================================
   12_views.rst: hand-off views read back as a parent would
   ========================================================================

###################################################
Run 12: hand-off views read back as a parent would
###################################################

``make views`` was run on the routed database of the closed layout (commit
0d2dc21, signed off in run 15), with the constraints of that commit. It
wrote the GDS, the abstract, twelve timing models (four modes at three
corners, one session each), the routed netlist, the SPEF files, sixteen
constraint files, the chain file, and then read them back. The whole target
took 1.5 minutes on 4 threads.

The read-back puts the abstract and each model into an empty parent that
instantiates the block, with the mode's parent constraints at each corner,
and times the netlist alone with its parasitics under the same constraints.
A model's clock-to-output arcs carry no derate, so the parent derates the
model instance like any cell. The first read-back of these views (on the
layout of run 10) left that out, and outputs read up to 23 ps more slack
through the model than through the netlist.

.. code-block:: text

   mode    corner     setup model              setup flat            hold model             hold flat
   func    slow       106.3 desc_ready         106.4 desc_ready       57.1 tap_tms          57.1 tap_tms
   func    fast       264.2 desc_ready         264.1 desc_ready       20.1 apb_pwdata[3]    20.2 apb_pwdata[3]
   shift   slow       590.6 scan_en            590.5 scan_en          41.6 apb_presetn      41.6 apb_presetn
   capture slow        79.2 core_rst_n          79.3 core_rst_n       41.6 apb_presetn      41.6 apb_presetn
   func    slow     setup core_rst_n       model     961.6  flat     761.4
   func    slow     setup scan_in[5]       model     357.0  flat     309.8

Over the 443 signal ports, four modes and three corners (5,280 port and
corner pairs), the model and the netlist agree within 0.72 ps at every
port in setup and hold, except the setup of four ports. The three reset
ports in ``func`` and ``bist``, and ``scan_in[5]`` in ``func``, ``capture``
and ``bist`` (it reaches a TAP flop under the crossing bound), read 28 to
200 ps more setup slack through the model. A model cannot keep a bound that
ignores clock latency, because its check arcs count the clock tree. Their
slack on the netlist is at least 309 ps, and the integration datasheet
lists them.

The worst slack of the flat session lies inside the block (54.8 ps at the
slow corner in ``func``, the flow's timer), not at a port.

The abstract and the other views agreed with each other, as the read-back
printed.

.. code-block:: text

   LEF dholak_kvc.lef: 168.21 x 168.21 um, 443 signal pins, supply pins VDD VSS
     M7     148.21 0.00 168.21 20.00
     M8     none
   GDS dholak_kvc.gds: top cell dholak_kvc, 168.21 x 168.21 um, same bytes as build/gds/dholak_kvc.gds
     cells without layout: fakeram7_128x64 fakeram_256x64 fakeregfile_128x64
   SPEF dholak_kvc_slow.spef: design dholak_kvc, 443 ports as in the LEF
   chain_view.py: 16 chains, 15913 flops, 7 lockup latches
   chain_view.py: every chain matches the stitch order of build/place/chains.txt

The chains traced in the routed netlist hold 7 lockup latches (one in
chain 5, two each in chains 6, 9 and 10). The chain file's shift procedure
gives a ``scan_en`` settle time of 0.264 ns, from the sign-off shift timing
of run 15 (``flow/scan_en_settle.txt``).

Each model warns that 38 output pins have no timing group. They are the
outputs tied to a constant in the RTL (such as ``desc_data[127]``), the same
38 that sign-off's structure check lists, so no path passes them.

Each new script was seen to fail on a bad input. The comparison failed on
an abstract with ``apb_psel`` moved to the west edge and on a port report
without ``desc_ready``. The constraint writer failed on a constraint file
with a command that it has no rule for (``set_multicycle_path``), the chain
writer on a stitch file one flop short in chain 0 and on a missing settle
file, the settle script on a shift report without ``scan_en``, and the
gathering of the bench logs on a folder without logs.

Left unchecked are the min-RC corner as a corner of its own (the kit's one
set of extraction rules serves both SPEF files) and flat timing of the
netlist under a parent instance, because the port nets' parasitics did not
join their drivers in this timer there. A parent's own flat timing should
check the block's ports again.
