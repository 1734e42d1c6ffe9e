..
   ========================================================================
   33_metal_fix_2_2.rst: the metal-only fix of release 2.2 and its sign-off
   ========================================================================

##############################################################
Run 33: the metal-only fix of release 2.2
##############################################################

``make metal-layout`` drew the fix of release 2.2 (``eco/revision.patch``,
``eco/victim.patch`` and ``eco/tb_revision.patch``) on the finished 2.1
layout of the main build, whose base layers equal the committed digest.
Both ECO configurations were then signed off with ``--record`` on the main
build at commit ``91d5a5b`` (the inputs of ``d785090``), side by side with
7 threads each.

Fix
===

The plan found six revision bits whose tie cell changes, and the stage
moved their six loads and routed the twelve nets again.

.. code-block:: text

   pins moved               6
   cells reconnected        6
   spare flops used         0
   cells changed            0
   nets routed again       12
   router violations        0
   antenna violations       0
   base_digest: build/meco/finish/dholak_kvc.def has the base layers of
   eco/base_2_1.digest (instances 308751)

The whole stage, from the plan to the final DEF, took under a minute. The
twelve nets' new wires lie on M2 to M4 with their vias and M1 landings, so
the mask layers that change are M1, V1, M2, V2, M3, V3 and M4. The fixed
netlist is equivalent to the patched RTL (``make metal-equivalence``, 36 s).
The flow's own timing of every mode and corner equals that of 2.1 in every
figure.

Sign-off
========

Both runs gave SIGNOFF PASS with 29 checks, and frozen, goals and the
equivalence checks among them. The table gives the main figures against
those of the 2.1 layout (run record 28).

=========================  =================  =================  ============
Figure                     1.2 GHz, 2.2       1.0 GHz, 2.2       2.1
=========================  =================  =================  ============
Setup slack                +22.0 ps           +173.4 ps          the same
Hold slack                 +8.2 ps            +8.2 ps            the same
Power (``reorder`` run)    69.64 mW           58.48 mW           the same
IR drop                    1.86%              1.56%              the same
Cells added, removed,      0, 0, 0, 0         0, 0, 0, 0         none
resized, moved
Nets rerouted              12 (goal 15)       12 (goal 15)       none
Synthesized cells          58,879             58,879             58,762
=========================  =================  =================  ============

The synthesized count is that of the patched RTL's netlist, the reference
of the equivalence check, which synthesis builds a little differently
after the change of six constants. The layout's netlist is that of 2.1
with six pins moved. The runs took 40 and 42 minutes.

A first pair of runs without ``--record`` on the same build failed the
record check only for want of a row, and the 1.2 GHz run's netlist
simulation build was stopped at its time-out while four other builds ran on
the machine. The configurations now give the tools twice their time-outs.
