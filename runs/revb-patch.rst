Revision B patch
================

These runs decided where revision B's base choice sits in the encoder, and
measured its patch on the frozen RTL.

Encoder paths in revision A
---------------------------

``make revb-encoder-paths`` timed revision A's routed slice (frozen RTL,
the database that make rebuilds) at SS with its extracted parasitics. The
figures are before the sign-off's 5% OCV, which takes about 40 ps more from
a path of this length.

==========================================  ==================================  =========
from                                        to                                  slack
==========================================  ==================================  =========
encoder spread registers                    packed register                     +50.2 ps
encoder spread registers                    pack header (widths, code)          +226.5 ps
capture register                            packed register                     +90.4 ps
bank read data                              encoder spread registers            +44.3 ps
==========================================  ==================================  =========

The worst path runs from ``spread[1]`` through the width encoder, the plane
offset adders and the placement multiplexers to ``g_pack_word[3].word[5]``::

    u_packer.u_encoder.spread[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     350.8
    _059449_/SN (FAx1_ASAP7_75t_SL)                                  557.5
    _059486_/Y (INVx6_ASAP7_75t_L)                                   795.0
    u_packer.g_pack_word[3].word[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  1058.5
                                                     slack (MET)      50.2

The minimum width needs an 8-bit subtraction, its bit length, a 4-bit
compare and a multiplexer in front of the offset adders, about 200 ps,
which neither the load path nor the bank-to-encoder path can take. The
choice therefore gets a pack cycle of its own, and the minimum and maximum
are tracked from a registered copy of each group (Veldt-LSU specification,
Revision B).
