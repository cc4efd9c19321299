.. ============================================================================
.. pgp_dim.rst : pin order of pgp_dim, generated
.. ============================================================================

==================
pgp_dim: pin order
==================

This table is written by ``scripts/pin_order.py`` from the routed DEF of
``pgp_dim`` (``make pin-tables``) and is not edited by hand. Positions are
the centres of the pin shapes in um from the lower left corner of the die.
Pins on the south and north edges are counted from west to east, and pins
on the west and east edges from south to north, starting at 1.

Sides
=====

The signal pins of each side are summarized in the table below.

==== ==== ============ ============ ===========
Side Pins Layers       First        Last
==== ==== ============ ============ ===========
west 100  M4 50, M6 50 key_valid[0] key_in[95]
east 186  M4 93, M6 93 core_clk     res_key[95]
==== ==== ============ ============ ===========

The supply pins are listed in the table below.

=== ====== ====== ======
Pin Use    Layers Shapes
=== ====== ====== ======
VDD power  M6     11
VSS ground M6     12
=== ====== ====== ======

West side
=========

The pins of the west side are listed in the table below,
in their order along it.

===== ============ === ===== ===== ======
Order Pin          Dir Layer x, um y, um
===== ============ === ===== ===== ======
1     key_valid[0] in  M4    0.042 2.316
2     key_in[0]    in  M6    0.035 2.896
3     key_in[1]    in  M4    0.042 3.516
4     key_in[2]    in  M6    0.035 4.112
5     key_in[3]    in  M4    0.042 4.716
6     key_in[4]    in  M6    0.035 5.328
7     key_in[5]    in  M4    0.042 5.916
8     key_in[6]    in  M6    0.035 6.544
9     key_in[7]    in  M4    0.042 7.116
10    key_in[8]    in  M6    0.035 7.696
11    key_in[9]    in  M4    0.042 8.316
12    key_in[10]   in  M6    0.035 8.912
13    key_in[11]   in  M4    0.042 9.516
14    key_in[12]   in  M6    0.035 10.128
15    key_in[13]   in  M4    0.042 10.716
16    key_in[14]   in  M6    0.035 11.344
17    key_in[15]   in  M4    0.042 11.964
18    key_in[16]   in  M6    0.035 12.560
19    key_in[17]   in  M4    0.042 13.164
20    key_in[18]   in  M6    0.035 13.776
21    key_in[19]   in  M4    0.042 14.364
22    key_in[20]   in  M6    0.035 14.928
23    key_in[21]   in  M4    0.042 15.564
24    key_in[22]   in  M6    0.035 16.144
25    key_in[23]   in  M4    0.042 16.764
26    key_valid[1] in  M6    0.035 17.360
27    key_in[24]   in  M4    0.042 17.964
28    key_in[25]   in  M6    0.035 18.576
29    key_in[26]   in  M4    0.042 19.164
30    key_in[27]   in  M6    0.035 19.792
31    key_in[28]   in  M4    0.042 20.364
32    key_in[29]   in  M6    0.035 21.008
33    key_in[30]   in  M4    0.042 21.564
34    key_in[31]   in  M6    0.035 22.160
35    key_in[32]   in  M4    0.042 22.812
36    key_in[33]   in  M6    0.035 23.376
37    key_in[34]   in  M4    0.042 24.012
38    key_in[35]   in  M6    0.035 24.592
39    key_in[36]   in  M4    0.042 25.212
40    key_in[37]   in  M6    0.035 25.808
41    key_in[38]   in  M4    0.042 26.412
42    key_in[39]   in  M6    0.035 27.024
43    key_in[40]   in  M4    0.042 27.612
44    key_in[41]   in  M6    0.035 28.240
45    key_in[42]   in  M4    0.042 28.812
46    key_in[43]   in  M6    0.035 29.392
47    key_in[44]   in  M4    0.042 30.012
48    key_in[45]   in  M6    0.035 30.608
49    key_in[46]   in  M4    0.042 31.212
50    key_in[47]   in  M6    0.035 31.824
51    key_valid[2] in  M4    0.042 32.412
52    key_in[48]   in  M6    0.035 33.040
53    key_in[49]   in  M4    0.042 33.660
54    key_in[50]   in  M6    0.035 34.256
55    key_in[51]   in  M4    0.042 34.860
56    key_in[52]   in  M6    0.035 35.472
57    key_in[53]   in  M4    0.042 36.060
58    key_in[54]   in  M6    0.035 36.624
59    key_in[55]   in  M4    0.042 37.260
60    key_in[56]   in  M6    0.035 37.840
61    key_in[57]   in  M4    0.042 38.460
62    key_in[58]   in  M6    0.035 39.056
63    key_in[59]   in  M4    0.042 39.660
64    key_in[60]   in  M6    0.035 40.272
65    key_in[61]   in  M4    0.042 40.860
66    key_in[62]   in  M6    0.035 41.488
67    key_in[63]   in  M4    0.042 42.060
68    key_in[64]   in  M6    0.035 42.704
69    key_in[65]   in  M4    0.042 43.260
70    key_in[66]   in  M6    0.035 43.856
71    key_in[67]   in  M4    0.042 44.460
72    key_in[68]   in  M6    0.035 45.072
73    key_in[69]   in  M4    0.042 45.708
74    key_in[70]   in  M6    0.035 46.288
75    key_in[71]   in  M4    0.042 46.908
76    key_valid[3] in  M6    0.035 47.504
77    key_in[72]   in  M4    0.042 48.108
78    key_in[73]   in  M6    0.035 48.720
79    key_in[74]   in  M4    0.042 49.308
80    key_in[75]   in  M6    0.035 49.936
81    key_in[76]   in  M4    0.042 50.508
82    key_in[77]   in  M6    0.035 51.088
83    key_in[78]   in  M4    0.042 51.708
84    key_in[79]   in  M6    0.035 52.304
85    key_in[80]   in  M4    0.042 52.908
86    key_in[81]   in  M6    0.035 53.520
87    key_in[82]   in  M4    0.042 54.108
88    key_in[83]   in  M6    0.035 54.736
89    key_in[84]   in  M4    0.042 55.308
90    key_in[85]   in  M6    0.035 55.952
91    key_in[86]   in  M4    0.042 56.556
92    key_in[87]   in  M6    0.035 57.168
93    key_in[88]   in  M4    0.042 57.756
94    key_in[89]   in  M6    0.035 58.320
95    key_in[90]   in  M4    0.042 58.956
96    key_in[91]   in  M6    0.035 59.536
97    key_in[92]   in  M4    0.042 60.156
98    key_in[93]   in  M6    0.035 60.752
99    key_in[94]   in  M4    0.042 61.356
100   key_in[95]   in  M6    0.035 61.968
===== ============ === ===== ===== ======

East side
=========

The pins of the east side are listed in the table below,
in their order along it.

===== ============= === ===== ====== ======
Order Pin           Dir Layer x, um  y, um
===== ============= === ===== ====== ======
1     core_clk      in  M4    64.110 2.172
2     rst_n         in  M6    64.117 2.512
3     scan_en       in  M4    64.110 2.796
4     scan_in[0]    in  M6    64.117 3.152
5     scan_in[1]    in  M4    64.110 3.468
6     scan_out[0]   out M6    64.117 3.792
7     scan_out[1]   out M4    64.110 4.092
8     spl_write     in  M6    64.117 4.432
9     spl_addr[0]   in  M4    64.110 4.764
10    spl_addr[1]   in  M6    64.117 5.072
11    spl_addr[2]   in  M4    64.110 5.388
12    spl_addr[3]   in  M6    64.117 5.712
13    spl_addr[4]   in  M4    64.110 6.060
14    spl_addr[5]   in  M6    64.117 6.352
15    spl_wdata[0]  in  M4    64.110 6.684
16    spl_wdata[1]  in  M6    64.117 6.992
17    spl_wdata[2]  in  M4    64.110 7.356
18    spl_wdata[3]  in  M6    64.117 7.696
19    spl_wdata[4]  in  M4    64.110 7.980
20    spl_wdata[5]  in  M6    64.117 8.336
21    spl_wdata[6]  in  M4    64.110 8.652
22    spl_wdata[7]  in  M6    64.117 8.976
23    spl_wdata[8]  in  M4    64.110 9.276
24    spl_wdata[9]  in  M6    64.117 9.616
25    spl_wdata[10] in  M4    64.110 9.948
26    spl_wdata[11] in  M6    64.117 10.256
27    spl_wdata[12] in  M4    64.110 10.572
28    spl_wdata[13] in  M6    64.117 10.896
29    spl_wdata[14] in  M4    64.110 11.244
30    spl_wdata[15] in  M6    64.117 11.536
31    spl_wdata[16] in  M4    64.110 11.868
32    spl_wdata[17] in  M6    64.117 12.176
33    spl_wdata[18] in  M4    64.110 12.540
34    spl_wdata[19] in  M6    64.117 12.880
35    spl_wdata[20] in  M4    64.110 13.164
36    spl_wdata[21] in  M6    64.117 13.520
37    spl_wdata[22] in  M4    64.110 13.836
38    spl_wdata[23] in  M6    64.117 14.160
39    spl_rdata[0]  out M4    64.110 14.460
40    spl_rdata[1]  out M6    64.117 14.800
41    spl_rdata[2]  out M4    64.110 15.132
42    spl_rdata[3]  out M6    64.117 15.440
43    spl_rdata[4]  out M4    64.110 15.756
44    spl_rdata[5]  out M6    64.117 16.080
45    spl_rdata[6]  out M4    64.110 16.428
46    spl_rdata[7]  out M6    64.117 16.720
47    spl_rdata[8]  out M4    64.110 17.052
48    spl_rdata[9]  out M6    64.117 17.360
49    spl_rdata[10] out M4    64.110 17.724
50    spl_rdata[11] out M6    64.117 18.064
51    spl_rdata[12] out M4    64.110 18.348
52    spl_rdata[13] out M6    64.117 18.704
53    spl_rdata[14] out M4    64.110 19.020
54    spl_rdata[15] out M6    64.117 19.344
55    spl_rdata[16] out M4    64.110 19.644
56    spl_rdata[17] out M6    64.117 19.984
57    spl_rdata[18] out M4    64.110 20.316
58    spl_rdata[19] out M6    64.117 20.624
59    spl_rdata[20] out M4    64.110 20.940
60    spl_rdata[21] out M6    64.117 21.264
61    spl_rdata[22] out M4    64.110 21.612
62    spl_rdata[23] out M6    64.117 21.904
63    res_valid[0]  out M4    64.110 22.236
64    res_index[0]  out M6    64.117 22.544
65    res_index[1]  out M4    64.110 22.908
66    res_index[2]  out M6    64.117 23.248
67    res_index[3]  out M4    64.110 23.532
68    res_index[4]  out M6    64.117 23.888
69    res_index[5]  out M4    64.110 24.204
70    res_key[0]    out M6    64.117 24.528
71    res_key[1]    out M4    64.110 24.828
72    res_key[2]    out M6    64.117 25.168
73    res_key[3]    out M4    64.110 25.500
74    res_key[4]    out M6    64.117 25.808
75    res_key[5]    out M4    64.110 26.124
76    res_key[6]    out M6    64.117 26.448
77    res_key[7]    out M4    64.110 26.796
78    res_key[8]    out M6    64.117 27.088
79    res_key[9]    out M4    64.110 27.420
80    res_key[10]   out M6    64.117 27.728
81    res_key[11]   out M4    64.110 28.092
82    res_key[12]   out M6    64.117 28.432
83    res_key[13]   out M4    64.110 28.716
84    res_key[14]   out M6    64.117 29.072
85    res_key[15]   out M4    64.110 29.388
86    res_key[16]   out M6    64.117 29.712
87    res_key[17]   out M4    64.110 30.012
88    res_key[18]   out M6    64.117 30.352
89    res_key[19]   out M4    64.110 30.684
90    res_key[20]   out M6    64.117 30.992
91    res_key[21]   out M4    64.110 31.308
92    res_key[22]   out M6    64.117 31.632
93    res_key[23]   out M4    64.110 31.980
94    res_valid[1]  out M6    64.117 32.272
95    res_index[6]  out M4    64.110 32.604
96    res_index[7]  out M6    64.117 32.912
97    res_index[8]  out M4    64.110 33.276
98    res_index[9]  out M6    64.117 33.616
99    res_index[10] out M4    64.110 33.900
100   res_index[11] out M6    64.117 34.256
101   res_key[24]   out M4    64.110 34.572
102   res_key[25]   out M6    64.117 34.896
103   res_key[26]   out M4    64.110 35.196
104   res_key[27]   out M6    64.117 35.536
105   res_key[28]   out M4    64.110 35.868
106   res_key[29]   out M6    64.117 36.176
107   res_key[30]   out M4    64.110 36.492
108   res_key[31]   out M6    64.117 36.816
109   res_key[32]   out M4    64.110 37.164
110   res_key[33]   out M6    64.117 37.456
111   res_key[34]   out M4    64.110 37.788
112   res_key[35]   out M6    64.117 38.096
113   res_key[36]   out M4    64.110 38.460
114   res_key[37]   out M6    64.117 38.800
115   res_key[38]   out M4    64.110 39.084
116   res_key[39]   out M6    64.117 39.440
117   res_key[40]   out M4    64.110 39.756
118   res_key[41]   out M6    64.117 40.080
119   res_key[42]   out M4    64.110 40.380
120   res_key[43]   out M6    64.117 40.720
121   res_key[44]   out M4    64.110 41.052
122   res_key[45]   out M6    64.117 41.360
123   res_key[46]   out M4    64.110 41.676
124   res_key[47]   out M6    64.117 42.000
125   res_valid[2]  out M4    64.110 42.348
126   res_index[12] out M6    64.117 42.640
127   res_index[13] out M4    64.110 42.972
128   res_index[14] out M6    64.117 43.280
129   res_index[15] out M4    64.110 43.644
130   res_index[16] out M6    64.117 43.984
131   res_index[17] out M4    64.110 44.268
132   res_key[48]   out M6    64.117 44.624
133   res_key[49]   out M4    64.110 44.940
134   res_key[50]   out M6    64.117 45.264
135   res_key[51]   out M4    64.110 45.564
136   res_key[52]   out M6    64.117 45.904
137   res_key[53]   out M4    64.110 46.236
138   res_key[54]   out M6    64.117 46.544
139   res_key[55]   out M4    64.110 46.860
140   res_key[56]   out M6    64.117 47.184
141   res_key[57]   out M4    64.110 47.532
142   res_key[58]   out M6    64.117 47.824
143   res_key[59]   out M4    64.110 48.156
144   res_key[60]   out M6    64.117 48.464
145   res_key[61]   out M4    64.110 48.828
146   res_key[62]   out M6    64.117 49.168
147   res_key[63]   out M4    64.110 49.452
148   res_key[64]   out M6    64.117 49.808
149   res_key[65]   out M4    64.110 50.124
150   res_key[66]   out M6    64.117 50.448
151   res_key[67]   out M4    64.110 50.748
152   res_key[68]   out M6    64.117 51.088
153   res_key[69]   out M4    64.110 51.420
154   res_key[70]   out M6    64.117 51.728
155   res_key[71]   out M4    64.110 52.044
156   res_valid[3]  out M6    64.117 52.368
157   res_index[18] out M4    64.110 52.716
158   res_index[19] out M6    64.117 53.008
159   res_index[20] out M4    64.110 53.340
160   res_index[21] out M6    64.117 53.648
161   res_index[22] out M4    64.110 54.012
162   res_index[23] out M6    64.117 54.352
163   res_key[72]   out M4    64.110 54.636
164   res_key[73]   out M6    64.117 54.992
165   res_key[74]   out M4    64.110 55.308
166   res_key[75]   out M6    64.117 55.632
167   res_key[76]   out M4    64.110 55.932
168   res_key[77]   out M6    64.117 56.272
169   res_key[78]   out M4    64.110 56.604
170   res_key[79]   out M6    64.117 56.912
171   res_key[80]   out M4    64.110 57.228
172   res_key[81]   out M6    64.117 57.552
173   res_key[82]   out M4    64.110 57.900
174   res_key[83]   out M6    64.117 58.192
175   res_key[84]   out M4    64.110 58.524
176   res_key[85]   out M6    64.117 58.832
177   res_key[86]   out M4    64.110 59.196
178   res_key[87]   out M6    64.117 59.536
179   res_key[88]   out M4    64.110 59.820
180   res_key[89]   out M6    64.117 60.176
181   res_key[90]   out M4    64.110 60.492
182   res_key[91]   out M6    64.117 60.816
183   res_key[92]   out M4    64.110 61.116
184   res_key[93]   out M6    64.117 61.456
185   res_key[94]   out M4    64.110 61.788
186   res_key[95]   out M6    64.117 62.096
===== ============= === ===== ====== ======
