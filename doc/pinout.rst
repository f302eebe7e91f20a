Pinout
======

This page is generated from the final database by ``flow/handoff/pinout.py`` (``make pinout``),
so it is rebuilt rather than edited.

``fbd_chip`` has 92 pads on a 3,507.84 um square die: 22 north, 24 east, 24 south, 22 west.
Pads are numbered along each side, north and south from west to east, east and west from south
to north. Each pad has a 70 x 70 um bond pad on its outer edge, and the centres below are in um
from the die's lower left corner, with north up.

North side
----------

===  ================  =========  ===================  ==========  ==========
Pad  Signal            Direction  Pad cell             Bond pad x  Bond pad y
===  ================  =========  ===================  ==========  ==========
1    IOVDD             power      sg13g2_IOPadIOVdd    408.00      3402.00
2    ``host_data[0]``  input      sg13g2_IOPadIn       536.00      3402.00
3    ``host_data[1]``  input      sg13g2_IOPadIn       664.00      3402.00
4    ``host_data[2]``  input      sg13g2_IOPadIn       792.00      3402.00
5    ``host_data[3]``  input      sg13g2_IOPadIn       920.00      3402.00
6    VDD               power      sg13g2_IOPadVdd      1048.00     3402.00
7    ``host_data[4]``  input      sg13g2_IOPadIn       1176.00     3402.00
8    ``host_data[5]``  input      sg13g2_IOPadIn       1304.00     3402.00
9    ``host_data[6]``  input      sg13g2_IOPadIn       1432.00     3402.00
10   ``host_data[7]``  input      sg13g2_IOPadIn       1560.00     3402.00
11   IOVSS             ground     sg13g2_IOPadIOVss    1688.00     3402.00
12   ``host_valid``    input      sg13g2_IOPadIn       1816.00     3402.00
13   ``host_ready``    output     sg13g2_IOPadOut30mA  1944.00     3402.00
14   ``host_irq``      output     sg13g2_IOPadOut30mA  2072.00     3402.00
15   ``host_clk``      output     sg13g2_IOPadOut30mA  2200.00     3402.00
16   VSS               ground     sg13g2_IOPadVss      2328.00     3402.00
17   ``clk_core``      input      sg13g2_IOPadIn       2456.00     3402.00
18   ``clk_mem``       input      sg13g2_IOPadIn       2584.00     3402.00
19   ``clk_pix``       input      sg13g2_IOPadIn       2712.00     3402.00
20   ``rst_n``         input      sg13g2_IOPadIn       2840.00     3402.00
21   VDD               power      sg13g2_IOPadVdd      2968.00     3402.00
22   IOVDD             power      sg13g2_IOPadIOVdd    3096.00     3402.00
===  ================  =========  ===================  ==========  ==========

East side
---------

===  ===============  =========  ===================  ==========  ==========
Pad  Signal           Direction  Pad cell             Bond pad x  Bond pad y
===  ===============  =========  ===================  ==========  ==========
1    ``video_clk``    output     sg13g2_IOPadOut30mA  3402.00     397.00
2    ``video_hsync``  output     sg13g2_IOPadOut30mA  3402.00     514.00
3    ``video_vsync``  output     sg13g2_IOPadOut30mA  3402.00     631.00
4    ``video_de``     output     sg13g2_IOPadOut30mA  3402.00     748.00
5    ``video_r[0]``   output     sg13g2_IOPadOut30mA  3402.00     865.00
6    ``video_r[1]``   output     sg13g2_IOPadOut30mA  3402.00     982.00
7    ``video_r[2]``   output     sg13g2_IOPadOut30mA  3402.00     1099.00
8    ``video_r[3]``   output     sg13g2_IOPadOut30mA  3402.00     1216.00
9    ``video_r[4]``   output     sg13g2_IOPadOut30mA  3402.00     1333.00
10   ``video_r[5]``   output     sg13g2_IOPadOut30mA  3402.00     1450.00
11   VDD              power      sg13g2_IOPadVdd      3402.00     1567.00
12   ``video_g[0]``   output     sg13g2_IOPadOut30mA  3402.00     1684.00
13   ``video_g[1]``   output     sg13g2_IOPadOut30mA  3402.00     1801.00
14   ``video_g[2]``   output     sg13g2_IOPadOut30mA  3402.00     1918.00
15   ``video_g[3]``   output     sg13g2_IOPadOut30mA  3402.00     2035.00
16   ``video_g[4]``   output     sg13g2_IOPadOut30mA  3402.00     2152.00
17   ``video_g[5]``   output     sg13g2_IOPadOut30mA  3402.00     2269.00
18   VSS              ground     sg13g2_IOPadVss      3402.00     2386.00
19   ``video_b[0]``   output     sg13g2_IOPadOut30mA  3402.00     2503.00
20   ``video_b[1]``   output     sg13g2_IOPadOut30mA  3402.00     2620.00
21   ``video_b[2]``   output     sg13g2_IOPadOut30mA  3402.00     2737.00
22   ``video_b[3]``   output     sg13g2_IOPadOut30mA  3402.00     2854.00
23   ``video_b[4]``   output     sg13g2_IOPadOut30mA  3402.00     2971.00
24   ``video_b[5]``   output     sg13g2_IOPadOut30mA  3402.00     3088.00
===  ===============  =========  ===================  ==========  ==========

South side
----------

===  ===============  =========  ===================  ==========  ==========
Pad  Signal           Direction  Pad cell             Bond pad x  Bond pad y
===  ===============  =========  ===================  ==========  ==========
1    ``sdram_cke``    output     sg13g2_IOPadOut30mA  397.00      105.00
2    ``sdram_cs_n``   output     sg13g2_IOPadOut30mA  514.00      105.00
3    ``sdram_ras_n``  output     sg13g2_IOPadOut30mA  631.00      105.00
4    ``sdram_cas_n``  output     sg13g2_IOPadOut30mA  748.00      105.00
5    ``sdram_we_n``   output     sg13g2_IOPadOut30mA  865.00      105.00
6    ``sdram_dqm``    output     sg13g2_IOPadOut30mA  982.00      105.00
7    ``sdram_ba[0]``  output     sg13g2_IOPadOut30mA  1099.00     105.00
8    ``sdram_ba[1]``  output     sg13g2_IOPadOut30mA  1216.00     105.00
9    ``sdram_a[0]``   output     sg13g2_IOPadOut30mA  1333.00     105.00
10   ``sdram_a[1]``   output     sg13g2_IOPadOut30mA  1450.00     105.00
11   ``sdram_a[2]``   output     sg13g2_IOPadOut30mA  1567.00     105.00
12   ``sdram_a[3]``   output     sg13g2_IOPadOut30mA  1684.00     105.00
13   ``sdram_a[4]``   output     sg13g2_IOPadOut30mA  1801.00     105.00
14   ``sdram_a[5]``   output     sg13g2_IOPadOut30mA  1918.00     105.00
15   VDD              power      sg13g2_IOPadVdd      2035.00     105.00
16   ``sdram_a[6]``   output     sg13g2_IOPadOut30mA  2152.00     105.00
17   ``sdram_a[7]``   output     sg13g2_IOPadOut30mA  2269.00     105.00
18   ``sdram_a[8]``   output     sg13g2_IOPadOut30mA  2386.00     105.00
19   ``sdram_a[9]``   output     sg13g2_IOPadOut30mA  2503.00     105.00
20   ``sdram_a[10]``  output     sg13g2_IOPadOut30mA  2620.00     105.00
21   ``sdram_a[11]``  output     sg13g2_IOPadOut30mA  2737.00     105.00
22   VSS              ground     sg13g2_IOPadVss      2854.00     105.00
23   ``test_mode``    input      sg13g2_IOPadIn       2971.00     105.00
24   ``scan_en``      input      sg13g2_IOPadIn       3088.00     105.00
===  ===============  =========  ===================  ==========  ==========

West side
---------

===  ================  =========  =====================  ==========  ==========
Pad  Signal            Direction  Pad cell               Bond pad x  Bond pad y
===  ================  =========  =====================  ==========  ==========
1    ``sdram_clk``     inout      sg13g2_IOPadInOut30mA  105.00      408.00
2    IOVSS             ground     sg13g2_IOPadIOVss      105.00      536.00
3    ``sdram_dq[0]``   inout      sg13g2_IOPadInOut30mA  105.00      664.00
4    ``sdram_dq[1]``   inout      sg13g2_IOPadInOut30mA  105.00      792.00
5    ``sdram_dq[2]``   inout      sg13g2_IOPadInOut30mA  105.00      920.00
6    ``sdram_dq[3]``   inout      sg13g2_IOPadInOut30mA  105.00      1048.00
7    VSS               ground     sg13g2_IOPadVss        105.00      1176.00
8    ``sdram_dq[4]``   inout      sg13g2_IOPadInOut30mA  105.00      1304.00
9    ``sdram_dq[5]``   inout      sg13g2_IOPadInOut30mA  105.00      1432.00
10   ``sdram_dq[6]``   inout      sg13g2_IOPadInOut30mA  105.00      1560.00
11   ``sdram_dq[7]``   inout      sg13g2_IOPadInOut30mA  105.00      1688.00
12   VDD               power      sg13g2_IOPadVdd        105.00      1816.00
13   ``sdram_dq[8]``   inout      sg13g2_IOPadInOut30mA  105.00      1944.00
14   ``sdram_dq[9]``   inout      sg13g2_IOPadInOut30mA  105.00      2072.00
15   ``sdram_dq[10]``  inout      sg13g2_IOPadInOut30mA  105.00      2200.00
16   ``sdram_dq[11]``  inout      sg13g2_IOPadInOut30mA  105.00      2328.00
17   IOVDD             power      sg13g2_IOPadIOVdd      105.00      2456.00
18   ``sdram_dq[12]``  inout      sg13g2_IOPadInOut30mA  105.00      2584.00
19   ``sdram_dq[13]``  inout      sg13g2_IOPadInOut30mA  105.00      2712.00
20   ``sdram_dq[14]``  inout      sg13g2_IOPadInOut30mA  105.00      2840.00
21   ``sdram_dq[15]``  inout      sg13g2_IOPadInOut30mA  105.00      2968.00
22   VSS               ground     sg13g2_IOPadVss        105.00      3096.00
===  ================  =========  =====================  ==========  ==========

Supply pads
-----------

The core supply pads feed the core ring on TopMetal1 and TopMetal2. The pad ring's own supply
reaches every pad cell through the ring by abutment.

=====  ======================  ====  =============================================
Net    Use                     Pads  Side and pad number
=====  ======================  ====  =============================================
VDD    core supply, 1.2 V      5     north 6, north 21, east 11, south 15, west 12
VSS    core ground             5     north 16, east 18, south 22, west 7, west 22
IOVDD  pad ring supply, 3.3 V  3     north 1, north 22, west 17
IOVSS  pad ring ground         2     north 11, west 2
=====  ======================  ====  =============================================
