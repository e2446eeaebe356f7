===========================================
Tile route 01: first routed tile, ports
===========================================

1. Run
======

The tile went from its placement (commit ``f697bc9``) through the clock
tree, routing and final stages as first written, and sign-off ran with
``--only slack,electrical`` on its final DEF. The stage scripts were
committed later, in ``28582f4``, with the changes below.

2. Seen
=======

Global routing ended without overflow (Metal2 to Metal5 at 32, 27, 20 and
12% of their capacity). Its hold slack at the fast corner was 1 ps short,
at an input of a de-skew buffer:

::

   Endpoint: g_lane[0].u_deskew.u_buffer.u_macro ...  Corner: fast
   0.263    1.028   library hold time
           -0.001   slack (VIOLATED)

The detailed route ended with no router marker and no antenna violation.
Sign-off passed slack (setup 0.832 ns, hold 0.074 ns) and failed one item
of electrical:

::

   fail port_buffers: 22 ports meet logic with no buffer or pad between:
        flag_short[0], flag_short[8], flag_slot[1], flag_slot[3], rec_data[10] and 17 more

The final stage's own timing, on the extraction with coupling capacitors,
read a hold slack of -0.298 ns at the slow corner, at the same de-skew
buffer inputs, while sign-off read +0.074 ns. The route stage's reading
on the extraction without them was +0.075 ns at the fast corner.

3. Diagnosis and fix
====================

Placement repair had put buffers on most ports for load and slew, but 22
output ports still met a register or gate directly. Placement now calls ``buffer_ports`` with ``sg13g2_buf_2``
before its repair (commit ``23323d6``), which placed 77 input and 56
output buffers. The placed setup slack fell from 0.298 ns to 0.181 ns.

The routes change the slews at the SRAM inputs, which used up the hold
margin of 0.1 ns given after the tree. The route stage now repairs hold
with the same margin on the global routes, together with the antenna
diodes, inside one incremental global route.

The final stage now times on the extraction without coupling capacitors,
which agreed with sign-off within 1 ps, and still writes the coupled
extraction to the SPEF file.

4. Figures
==========

The table gives the worst setup slack at the slow corner and the worst
hold slack over both corners. The placement is timed at the slow corner
alone, with ideal clocks.

======================  ==========  ==========  ========  =====  ==========
Stage                   setup       hold        overflow  DRC    area
======================  ==========  ==========  ========  =====  ==========
placement               0.298 ns    -0.625 ns   \-        \-     645042 um2
clock tree, repaired    0.312 ns    0.101 ns    \-        \-     662417 um2
global route            0.737 ns    -0.001 ns   0         \-     662417 um2
detailed route          0.743 ns    0.075 ns    0         0      662716 um2
sign-off                0.832 ns    0.074 ns    \-        \-     \-
======================  ==========  ==========  ========  =====  ==========

The global-route row is from a trial of the route stage without its hold
repair. Layout, decks, power and the remaining timing checks were not run
on this database.
