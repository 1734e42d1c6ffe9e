..
   ========================================================================
   21_views_1_1.rst: hand-off views of release 1.1 read back
   ========================================================================

##############################################
Run 21: hand-off views of release 1.1 read back
##############################################

``make eco-views`` built the hand-off views of ``doc/integration.rst`` from
the ECO layout of run 19 (commit 7ad1c48) into ``build/feco/views/`` and read
them back as a parent would, in the same way as run 12 did for release 1.0.
The abstract keeps the 1.0 outline and its 443 signal pins on the same edges
and layers, and the GDS is the ECO layout's, byte for byte.

The table gives the worst port of each mode and corner, timed through the
model in an empty parent and on the netlist alone with its parasitics.

.. code-block:: text

     mode    corner                setup model              setup flat            hold model             hold flat   model above flat (setup, hold)
     func    slow         106.2 desc_ready        106.2 desc_ready       56.9 tap_tms          56.9 tap_tms          +200.2 (core_rst_n), +0.2 (tap_tdo_en)
     func    typical      210.7 desc_ready        210.7 desc_ready       35.8 apb_paddr[7]     35.8 apb_paddr[7]     +151.9 (core_rst_n), +0.2 (tap_tdo_en)
     func    fast         264.1 desc_ready        264.0 desc_ready       20.1 apb_pwdata[3]    20.2 apb_pwdata[3]    +125.4 (core_rst_n), +0.2 (tap_tdo_en)
     shift   slow         590.4 scan_en           590.3 scan_en          41.6 apb_presetn      41.6 apb_presetn      +0.1 (scan_en), +0.2 (tap_tdo)
     shift   typical      698.0 scan_en           697.9 scan_en          27.0 apb_presetn      27.1 apb_presetn      +0.1 (tap_trst_n), +0.2 (tap_tdo)
     shift   fast         755.2 scan_en           755.1 scan_en          16.3 apb_presetn      16.4 apb_presetn      +0.1 (tap_trst_n), +0.2 (tap_tdo_en)
     capture slow          79.4 core_rst_n         79.6 core_rst_n       41.6 apb_presetn      41.6 apb_presetn      +47.1 (scan_in[5]), +0.2 (tap_tdo_en)
     capture typical      210.7 desc_ready        210.7 desc_ready       27.0 apb_presetn      27.1 apb_presetn      +34.8 (scan_in[5]), +0.2 (tap_tdo_en)
     capture fast         264.1 desc_ready        264.0 desc_ready       16.3 apb_presetn      16.4 apb_presetn      +27.8 (scan_in[5]), +0.2 (tap_tdo_en)
     bist    slow         106.2 desc_ready        106.2 desc_ready       56.9 tap_tms          56.9 tap_tms          +200.2 (core_rst_n), +0.2 (tap_tdo_en)
     bist    typical      210.7 desc_ready        210.7 desc_ready       35.8 apb_paddr[7]     35.8 apb_paddr[7]     +151.9 (core_rst_n), +0.2 (tap_tdo_en)
     bist    fast         264.1 desc_ready        264.0 desc_ready       20.1 apb_pwdata[3]    20.2 apb_pwdata[3]    +125.4 (core_rst_n), +0.2 (tap_tdo_en)

As for release 1.0, the model and the netlist agree at every port within
5 ps, except the setup of the three reset ports and ``scan_in[5]``, whose
bounds ignore clock latency, which a model's check arcs cannot do. Their
slack on the netlist is at least 309 ps. Against run 12 the worst port
figures moved by at most 0.3 ps, because the ECO changed no path to a port.
