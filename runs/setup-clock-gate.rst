Setup partition's FIFO word gate
================================

After the first clock tree the setup partition missed setup by 34 ps (TNS -0.277 ns), and by 21 ps
after global route, on one path::

   Startpoint: tri_valid (input port clocked by clk)
   Endpoint: u_fifo.u_word_gate.u_icg (rising clock gating-check end-point clocked by clk)
        239.70 ^ u_pipeline.s2_a[2][15]$_DFF_P_/CLK         (mean register arrival)
        899.70   input external delay
        942.60 ^ u_fifo.u_word_gate.u_icg/ENA
       1020.48 ^ u_fifo.u_word_gate.u_icg/CLK
        -68.91   library setup time
        -21.03   slack (VIOLATED)

``tri_valid`` enables the word gate without a register, and its budget counts from the mean clock
arrival at the registers, while the gate itself is clocked about 140 ps earlier, ahead of its own
subtree. The data path is only 43 ps, so no repair of the logic helps. Useful skew of 30 ps on the
setup partition's tree alone did nothing under the 20 ps skew limit, which the tree builder had
already spent on its routing reserve (CTS-0911). With a skew limit of 50 ps and 30 ps of useful
skew, the builder clocks the gate later and its subtree shorter. The spread of register arrivals
grew from 12.5 to 19.8 ps, and was 15.5 ps on the final layout. The setup partition has not been
through sign-off, so its port skew check has not been run.

=====================  ==========  =============  =================
Setup partition base   WNS (ps)    TNS (ns)       Register skew (ps)
=====================  ==========  =============  =================
Before, clock tree     -34         -0.277         12.5
Before, global route   -21         -0.021
After, clock tree      +2          0              19.8
After, global route    +4          0
=====================  ==========  =============  =================

The bin partition has the same structure at ``pkt_valid`` into ``u_packet_gate``, and meets it by
15 ps with the common tree settings, so its tree keeps the 20 ps limit. Registering ``tri_valid``
ahead of the gate would remove the exception, but the RTL was not changed for it.
