pgtrv pads
==========

The chip has 50 pads: 34 signal pads and 16 supply pads. It goes into the previous part's 56-lead QFN, so the bond order is fixed, and we take it to be the order below, numbered counter-clockwise from the west end of the south edge. It is to be confirmed against the package drawing before tape-out.

The south edge holds the 19 link pads and an I/O supply pair in the previous part's order. Core supply pairs sit at both ends of the north and west edges and at the south end of the east edge, and the north and east edges each have an I/O supply pair beside their outputs. The I/O supply rails run through every pad cell, so the west edge needs none of its own. Every output is a 16 mA driver.

====  =====  ============  ======================  ============
Pad   Edge   Name          Cell                    Use
====  =====  ============  ======================  ============
1     S      lnk_d[0]      sg13g2_IOPadIn          input
2     S      lnk_d[1]      sg13g2_IOPadIn          input
3     S      lnk_d[2]      sg13g2_IOPadIn          input
4     S      lnk_d[3]      sg13g2_IOPadIn          input
5     S      lnk_d[4]      sg13g2_IOPadIn          input
6     S      lnk_d[5]      sg13g2_IOPadIn          input
7     S      lnk_d[6]      sg13g2_IOPadIn          input
8     S      lnk_d[7]      sg13g2_IOPadIn          input
9     S      lnk_rf        sg13g2_IOPadIn          input
10    S      IOVDD         sg13g2_IOPadIOVdd       I/O supply
11    S      lnk_clk       sg13g2_IOPadIn          input
12    S      IOVSS         sg13g2_IOPadIOVss       I/O ground
13    S      lnk_frame     sg13g2_IOPadIn          input
14    S      lnk_d[8]      sg13g2_IOPadIn          input
15    S      lnk_d[9]      sg13g2_IOPadIn          input
16    S      lnk_d[10]     sg13g2_IOPadIn          input
17    S      lnk_d[11]     sg13g2_IOPadIn          input
18    S      lnk_d[12]     sg13g2_IOPadIn          input
19    S      lnk_d[13]     sg13g2_IOPadIn          input
20    S      lnk_d[14]     sg13g2_IOPadIn          input
21    S      lnk_d[15]     sg13g2_IOPadIn          input
22    E      VSS           sg13g2_IOPadVss         core ground
23    E      VDD           sg13g2_IOPadVdd         core supply
24    E      IOVSS         sg13g2_IOPadIOVss       I/O ground
25    E      res_d[0]      sg13g2_IOPadOut16mA     output
26    E      res_d[1]      sg13g2_IOPadOut16mA     output
27    E      res_clk       sg13g2_IOPadOut16mA     output
28    E      res_d[2]      sg13g2_IOPadOut16mA     output
29    E      res_d[3]      sg13g2_IOPadOut16mA     output
30    E      res_frame     sg13g2_IOPadOut16mA     output
31    E      IOVDD         sg13g2_IOPadIOVdd       I/O supply
32    E      interlock     sg13g2_IOPadOut16mA     output
33    N      VDD           sg13g2_IOPadVdd         core supply
34    N      VSS           sg13g2_IOPadVss         core ground
35    N      IOVSS         sg13g2_IOPadIOVss       I/O ground
36    N      ring_out      sg13g2_IOPadOut16mA     output
37    N      ring_in       sg13g2_IOPadIn          input
38    N      ring_clk      sg13g2_IOPadIn          input
39    N      IOVDD         sg13g2_IOPadIOVdd       I/O supply
40    N      VSS           sg13g2_IOPadVss         core ground
41    N      VDD           sg13g2_IOPadVdd         core supply
42    W      VDD           sg13g2_IOPadVdd         core supply
43    W      VSS           sg13g2_IOPadVss         core ground
44    W      spot          sg13g2_IOPadIn          input
45    W      rst_n         sg13g2_IOPadIn          input
46    W      clk           sg13g2_IOPadIn          input
47    W      test_mode     sg13g2_IOPadIn          input
48    W      scan_en       sg13g2_IOPadIn          input
49    W      VSS           sg13g2_IOPadVss         core ground
50    W      VDD           sg13g2_IOPadVdd         core supply
====  =====  ============  ======================  ============

Corners are sg13g2_Corner cells and the gaps are closed with the kit's I/O fillers, with a filler between every two supply pads. The layout script reads the same order from flow/pads.tcl, and the pad-order check compares the placed ring with this table.

Bond pads
---------

Every pad cell has one of the kit's 70 um octagonal bond pads outside its outer edge, on the cell's centre line. The pad stands 7 um off the cell and a strip as wide as the octagon's flat side joins them on Metal3 to TopMetal2. This keeps the kit's recommended 7 um metal exit from the pad opening and 11.2 um from the opening to the pad cell's guard ring, and it leaves 28.7 um from the opening to the seal ring, above the 25 um recommended for wire bonding. On the south edge the bond pads stand on the 101 um pad pitch, 31 um apart, and on the east, north and west edges on 185 um and 222 um (release sign-off layout, run 011). The four-lane derivative's larger die keeps the same ring in the same order, with its bond pads on 103 um on the south edge, 190 um on the east and 228 um on the north and west (run 023).

``make l2-views`` and ``make l4-lp-views`` write the bond pad centres in die coordinates (um, origin at the lower left corner of the die) as bondpads.csv, one row for each pad instance.
