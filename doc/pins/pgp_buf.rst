.. ============================================================================
.. pgp_buf.rst : pin order of pgp_buf, generated
.. ============================================================================

==================
pgp_buf: pin order
==================

This table is written by ``scripts/pin_order.py`` from the routed DEF of
``pgp_buf`` (``make pin-tables``) and is not edited by hand. Positions are
the centres of the pin shapes in um from the lower left corner of the die.
Pins on the south and north edges are counted from west to east, and pins
on the west and east edges from south to north, starting at 1.

Sides
=====

The signal pins of each side are summarized in the table below.

===== ==== ============== ============ ===============
Side  Pins Layers         First        Last
===== ==== ============== ============ ===============
west  608  M4 304, M6 304 core_clk     lane_tuple[479]
north 526  M5 526         line_data[0] line_data[511]
===== ==== ============== ============ ===============

The supply pins are listed in the table below.

=== ====== ====== ======
Pin Use    Layers Shapes
=== ====== ====== ======
VDD power  M6     35
VSS ground M6     35
=== ====== ====== ======

West side
=========

The pins of the west side are listed in the table below,
in their order along it.

===== =============== === ===== ===== =======
Order Pin             Dir Layer x, um y, um
===== =============== === ===== ===== =======
1     core_clk        in  M4    0.042 88.380
2     rst_n           in  M6    0.035 88.528
3     scan_en         in  M4    0.042 88.716
4     scan_in[0]      in  M6    0.035 88.848
5     scan_in[1]      in  M4    0.042 89.052
6     scan_in[2]      in  M6    0.035 89.168
7     scan_in[3]      in  M4    0.042 89.340
8     scan_in[4]      in  M6    0.035 89.488
9     scan_in[5]      in  M4    0.042 89.676
10    scan_in[6]      in  M6    0.035 89.808
11    scan_in[7]      in  M4    0.042 90.012
12    scan_in[8]      in  M6    0.035 90.128
13    scan_out[0]     out M4    0.042 90.300
14    scan_out[1]     out M6    0.035 90.448
15    scan_out[2]     out M4    0.042 90.636
16    scan_out[3]     out M6    0.035 90.768
17    scan_out[4]     out M4    0.042 90.972
18    scan_out[5]     out M6    0.035 91.088
19    scan_out[6]     out M4    0.042 91.260
20    scan_out[7]     out M6    0.035 91.408
21    scan_out[8]     out M4    0.042 91.596
22    ctl_drain       in  M6    0.035 91.728
23    sts_draining    out M4    0.042 91.932
24    sts_empty       out M6    0.035 92.048
25    sts_lost[0]     out M4    0.042 92.220
26    sts_lost[1]     out M6    0.035 92.368
27    sts_lost[2]     out M4    0.042 92.556
28    sts_lost[3]     out M6    0.035 92.688
29    sts_lost[4]     out M4    0.042 92.892
30    sts_lost[5]     out M6    0.035 93.008
31    sts_lost[6]     out M4    0.042 93.180
32    sts_lost[7]     out M6    0.035 93.328
33    sts_lost[8]     out M4    0.042 93.516
34    sts_lost[9]     out M6    0.035 93.648
35    sts_lost[10]    out M4    0.042 93.852
36    sts_lost[11]    out M6    0.035 93.968
37    sts_lost[12]    out M4    0.042 94.140
38    sts_lost[13]    out M6    0.035 94.288
39    sts_lost[14]    out M4    0.042 94.476
40    sts_lost[15]    out M6    0.035 94.608
41    sts_lost[16]    out M4    0.042 94.812
42    sts_lost[17]    out M6    0.035 94.928
43    sts_lost[18]    out M4    0.042 95.100
44    sts_lost[19]    out M6    0.035 95.248
45    sts_lost[20]    out M4    0.042 95.436
46    sts_lost[21]    out M6    0.035 95.568
47    sts_lost[22]    out M4    0.042 95.772
48    sts_lost[23]    out M6    0.035 95.888
49    sts_lost[24]    out M4    0.042 96.060
50    sts_lost[25]    out M6    0.035 96.208
51    sts_lost[26]    out M4    0.042 96.396
52    sts_lost[27]    out M6    0.035 96.528
53    sts_lost[28]    out M4    0.042 96.732
54    sts_lost[29]    out M6    0.035 96.848
55    sts_lost[30]    out M4    0.042 97.020
56    sts_lost[31]    out M6    0.035 97.168
57    lane_credit[0]  out M4    0.042 97.356
58    lane_credit[1]  out M6    0.035 97.488
59    lane_credit[2]  out M4    0.042 97.692
60    lane_credit[3]  out M6    0.035 97.808
61    lane_valid[0]   in  M4    0.042 97.980
62    lane_valid[1]   in  M6    0.035 98.128
63    lane_valid[2]   in  M4    0.042 98.316
64    lane_valid[3]   in  M6    0.035 98.448
65    lane_cell[0]    in  M4    0.042 98.652
66    lane_cell[8]    in  M6    0.035 98.768
67    lane_cell[16]   in  M4    0.042 98.940
68    lane_cell[24]   in  M6    0.035 99.088
69    lane_cell[1]    in  M4    0.042 99.276
70    lane_cell[9]    in  M6    0.035 99.408
71    lane_cell[17]   in  M4    0.042 99.612
72    lane_cell[25]   in  M6    0.035 99.728
73    lane_cell[2]    in  M4    0.042 99.900
74    lane_cell[10]   in  M6    0.035 100.048
75    lane_cell[18]   in  M4    0.042 100.236
76    lane_cell[26]   in  M6    0.035 100.368
77    lane_cell[3]    in  M4    0.042 100.572
78    lane_cell[11]   in  M6    0.035 100.688
79    lane_cell[19]   in  M4    0.042 100.860
80    lane_cell[27]   in  M6    0.035 101.008
81    lane_cell[4]    in  M4    0.042 101.196
82    lane_cell[12]   in  M6    0.035 101.328
83    lane_cell[20]   in  M4    0.042 101.532
84    lane_cell[28]   in  M6    0.035 101.648
85    lane_cell[5]    in  M4    0.042 101.820
86    lane_cell[13]   in  M6    0.035 101.968
87    lane_cell[21]   in  M4    0.042 102.156
88    lane_cell[29]   in  M6    0.035 102.288
89    lane_cell[6]    in  M4    0.042 102.492
90    lane_cell[14]   in  M6    0.035 102.608
91    lane_cell[22]   in  M4    0.042 102.780
92    lane_cell[30]   in  M6    0.035 102.928
93    lane_cell[7]    in  M4    0.042 103.116
94    lane_cell[15]   in  M6    0.035 103.248
95    lane_cell[23]   in  M4    0.042 103.452
96    lane_cell[31]   in  M6    0.035 103.568
97    lane_tuple[96]  in  M4    0.042 103.740
98    lane_tuple[224] in  M6    0.035 103.888
99    lane_tuple[352] in  M4    0.042 104.076
100   lane_tuple[480] in  M6    0.035 104.208
101   lane_tuple[97]  in  M4    0.042 104.412
102   lane_tuple[225] in  M6    0.035 104.528
103   lane_tuple[353] in  M4    0.042 104.700
104   lane_tuple[481] in  M6    0.035 104.848
105   lane_tuple[98]  in  M4    0.042 105.036
106   lane_tuple[226] in  M6    0.035 105.168
107   lane_tuple[354] in  M4    0.042 105.372
108   lane_tuple[482] in  M6    0.035 105.488
109   lane_tuple[99]  in  M4    0.042 105.660
110   lane_tuple[227] in  M6    0.035 105.808
111   lane_tuple[355] in  M4    0.042 105.996
112   lane_tuple[483] in  M6    0.035 106.128
113   lane_tuple[100] in  M4    0.042 106.332
114   lane_tuple[228] in  M6    0.035 106.448
115   lane_tuple[356] in  M4    0.042 106.620
116   lane_tuple[484] in  M6    0.035 106.768
117   lane_tuple[101] in  M4    0.042 106.956
118   lane_tuple[229] in  M6    0.035 107.088
119   lane_tuple[357] in  M4    0.042 107.292
120   lane_tuple[485] in  M6    0.035 107.408
121   lane_tuple[102] in  M4    0.042 107.580
122   lane_tuple[230] in  M6    0.035 107.728
123   lane_tuple[358] in  M4    0.042 107.916
124   lane_tuple[486] in  M6    0.035 108.048
125   lane_tuple[103] in  M4    0.042 108.204
126   lane_tuple[231] in  M6    0.035 108.368
127   lane_tuple[359] in  M4    0.042 108.540
128   lane_tuple[487] in  M6    0.035 108.688
129   lane_tuple[104] in  M4    0.042 108.876
130   lane_tuple[232] in  M6    0.035 109.008
131   lane_tuple[360] in  M4    0.042 109.164
132   lane_tuple[488] in  M6    0.035 109.328
133   lane_tuple[105] in  M4    0.042 109.500
134   lane_tuple[233] in  M6    0.035 109.648
135   lane_tuple[361] in  M4    0.042 109.836
136   lane_tuple[489] in  M6    0.035 109.968
137   lane_tuple[106] in  M4    0.042 110.124
138   lane_tuple[234] in  M6    0.035 110.288
139   lane_tuple[362] in  M4    0.042 110.460
140   lane_tuple[490] in  M6    0.035 110.608
141   lane_tuple[107] in  M4    0.042 110.796
142   lane_tuple[235] in  M6    0.035 110.928
143   lane_tuple[363] in  M4    0.042 111.084
144   lane_tuple[491] in  M6    0.035 111.248
145   lane_tuple[108] in  M4    0.042 111.420
146   lane_tuple[236] in  M6    0.035 111.568
147   lane_tuple[364] in  M4    0.042 111.756
148   lane_tuple[492] in  M6    0.035 111.888
149   lane_tuple[109] in  M4    0.042 112.044
150   lane_tuple[237] in  M6    0.035 112.208
151   lane_tuple[365] in  M4    0.042 112.380
152   lane_tuple[493] in  M6    0.035 112.528
153   lane_tuple[110] in  M4    0.042 112.716
154   lane_tuple[238] in  M6    0.035 112.848
155   lane_tuple[366] in  M4    0.042 113.004
156   lane_tuple[494] in  M6    0.035 113.168
157   lane_tuple[111] in  M4    0.042 113.340
158   lane_tuple[239] in  M6    0.035 113.488
159   lane_tuple[367] in  M4    0.042 113.676
160   lane_tuple[495] in  M6    0.035 113.808
161   lane_tuple[112] in  M4    0.042 113.964
162   lane_tuple[240] in  M6    0.035 114.128
163   lane_tuple[368] in  M4    0.042 114.300
164   lane_tuple[496] in  M6    0.035 114.448
165   lane_tuple[113] in  M4    0.042 114.636
166   lane_tuple[241] in  M6    0.035 114.768
167   lane_tuple[369] in  M4    0.042 114.924
168   lane_tuple[497] in  M6    0.035 115.088
169   lane_tuple[114] in  M4    0.042 115.260
170   lane_tuple[242] in  M6    0.035 115.408
171   lane_tuple[370] in  M4    0.042 115.596
172   lane_tuple[498] in  M6    0.035 115.728
173   lane_tuple[115] in  M4    0.042 115.884
174   lane_tuple[243] in  M6    0.035 116.048
175   lane_tuple[371] in  M4    0.042 116.220
176   lane_tuple[499] in  M6    0.035 116.368
177   lane_tuple[116] in  M4    0.042 116.556
178   lane_tuple[244] in  M6    0.035 116.688
179   lane_tuple[372] in  M4    0.042 116.844
180   lane_tuple[500] in  M6    0.035 117.008
181   lane_tuple[117] in  M4    0.042 117.180
182   lane_tuple[245] in  M6    0.035 117.328
183   lane_tuple[373] in  M4    0.042 117.516
184   lane_tuple[501] in  M6    0.035 117.648
185   lane_tuple[118] in  M4    0.042 117.804
186   lane_tuple[246] in  M6    0.035 117.968
187   lane_tuple[374] in  M4    0.042 118.140
188   lane_tuple[502] in  M6    0.035 118.288
189   lane_tuple[119] in  M4    0.042 118.476
190   lane_tuple[247] in  M6    0.035 118.608
191   lane_tuple[375] in  M4    0.042 118.764
192   lane_tuple[503] in  M6    0.035 118.928
193   lane_tuple[120] in  M4    0.042 119.100
194   lane_tuple[248] in  M6    0.035 119.248
195   lane_tuple[376] in  M4    0.042 119.436
196   lane_tuple[504] in  M6    0.035 119.568
197   lane_tuple[121] in  M4    0.042 119.724
198   lane_tuple[249] in  M6    0.035 119.888
199   lane_tuple[377] in  M4    0.042 120.060
200   lane_tuple[505] in  M6    0.035 120.208
201   lane_tuple[122] in  M4    0.042 120.396
202   lane_tuple[250] in  M6    0.035 120.528
203   lane_tuple[378] in  M4    0.042 120.684
204   lane_tuple[506] in  M6    0.035 120.848
205   lane_tuple[123] in  M4    0.042 121.020
206   lane_tuple[251] in  M6    0.035 121.168
207   lane_tuple[379] in  M4    0.042 121.356
208   lane_tuple[507] in  M6    0.035 121.488
209   lane_tuple[124] in  M4    0.042 121.644
210   lane_tuple[252] in  M6    0.035 121.808
211   lane_tuple[380] in  M4    0.042 121.980
212   lane_tuple[508] in  M6    0.035 122.128
213   lane_tuple[125] in  M4    0.042 122.316
214   lane_tuple[253] in  M6    0.035 122.448
215   lane_tuple[381] in  M4    0.042 122.604
216   lane_tuple[509] in  M6    0.035 122.768
217   lane_tuple[126] in  M4    0.042 122.940
218   lane_tuple[254] in  M6    0.035 123.088
219   lane_tuple[382] in  M4    0.042 123.276
220   lane_tuple[510] in  M6    0.035 123.408
221   lane_tuple[127] in  M4    0.042 123.564
222   lane_tuple[255] in  M6    0.035 123.728
223   lane_tuple[383] in  M4    0.042 123.900
224   lane_tuple[511] in  M6    0.035 124.048
225   lane_tuple[0]   in  M4    0.042 124.236
226   lane_tuple[128] in  M6    0.035 124.368
227   lane_tuple[256] in  M4    0.042 124.524
228   lane_tuple[384] in  M6    0.035 124.688
229   lane_tuple[1]   in  M4    0.042 124.860
230   lane_tuple[129] in  M6    0.035 125.008
231   lane_tuple[257] in  M4    0.042 125.196
232   lane_tuple[385] in  M6    0.035 125.328
233   lane_tuple[2]   in  M4    0.042 125.484
234   lane_tuple[130] in  M6    0.035 125.648
235   lane_tuple[258] in  M4    0.042 125.820
236   lane_tuple[386] in  M6    0.035 125.968
237   lane_tuple[3]   in  M4    0.042 126.156
238   lane_tuple[131] in  M6    0.035 126.288
239   lane_tuple[259] in  M4    0.042 126.444
240   lane_tuple[387] in  M6    0.035 126.608
241   lane_tuple[4]   in  M4    0.042 126.780
242   lane_tuple[132] in  M6    0.035 126.928
243   lane_tuple[260] in  M4    0.042 127.116
244   lane_tuple[388] in  M6    0.035 127.248
245   lane_tuple[5]   in  M4    0.042 127.404
246   lane_tuple[133] in  M6    0.035 127.568
247   lane_tuple[261] in  M4    0.042 127.740
248   lane_tuple[389] in  M6    0.035 127.888
249   lane_tuple[6]   in  M4    0.042 128.076
250   lane_tuple[134] in  M6    0.035 128.208
251   lane_tuple[262] in  M4    0.042 128.364
252   lane_tuple[390] in  M6    0.035 128.528
253   lane_tuple[7]   in  M4    0.042 128.700
254   lane_tuple[135] in  M6    0.035 128.848
255   lane_tuple[263] in  M4    0.042 129.036
256   lane_tuple[391] in  M6    0.035 129.168
257   lane_tuple[8]   in  M4    0.042 129.324
258   lane_tuple[136] in  M6    0.035 129.488
259   lane_tuple[264] in  M4    0.042 129.660
260   lane_tuple[392] in  M6    0.035 129.808
261   lane_tuple[9]   in  M4    0.042 129.996
262   lane_tuple[137] in  M6    0.035 130.128
263   lane_tuple[265] in  M4    0.042 130.284
264   lane_tuple[393] in  M6    0.035 130.448
265   lane_tuple[10]  in  M4    0.042 130.620
266   lane_tuple[138] in  M6    0.035 130.768
267   lane_tuple[266] in  M4    0.042 130.956
268   lane_tuple[394] in  M6    0.035 131.088
269   lane_tuple[11]  in  M4    0.042 131.244
270   lane_tuple[139] in  M6    0.035 131.408
271   lane_tuple[267] in  M4    0.042 131.580
272   lane_tuple[395] in  M6    0.035 131.728
273   lane_tuple[12]  in  M4    0.042 131.916
274   lane_tuple[140] in  M6    0.035 132.048
275   lane_tuple[268] in  M4    0.042 132.204
276   lane_tuple[396] in  M6    0.035 132.368
277   lane_tuple[13]  in  M4    0.042 132.540
278   lane_tuple[141] in  M6    0.035 132.688
279   lane_tuple[269] in  M4    0.042 132.876
280   lane_tuple[397] in  M6    0.035 133.008
281   lane_tuple[14]  in  M4    0.042 133.164
282   lane_tuple[142] in  M6    0.035 133.328
283   lane_tuple[270] in  M4    0.042 133.500
284   lane_tuple[398] in  M6    0.035 133.648
285   lane_tuple[15]  in  M4    0.042 133.788
286   lane_tuple[143] in  M6    0.035 133.968
287   lane_tuple[271] in  M4    0.042 134.124
288   lane_tuple[399] in  M6    0.035 134.288
289   lane_tuple[16]  in  M4    0.042 134.460
290   lane_tuple[144] in  M6    0.035 134.608
291   lane_tuple[272] in  M4    0.042 134.748
292   lane_tuple[400] in  M6    0.035 134.928
293   lane_tuple[17]  in  M4    0.042 135.084
294   lane_tuple[145] in  M6    0.035 135.248
295   lane_tuple[273] in  M4    0.042 135.420
296   lane_tuple[401] in  M6    0.035 135.568
297   lane_tuple[18]  in  M4    0.042 135.708
298   lane_tuple[146] in  M6    0.035 135.888
299   lane_tuple[274] in  M4    0.042 136.044
300   lane_tuple[402] in  M6    0.035 136.208
301   lane_tuple[19]  in  M4    0.042 136.380
302   lane_tuple[147] in  M6    0.035 136.528
303   lane_tuple[275] in  M4    0.042 136.668
304   lane_tuple[403] in  M6    0.035 136.848
305   lane_tuple[20]  in  M4    0.042 137.004
306   lane_tuple[148] in  M6    0.035 137.168
307   lane_tuple[276] in  M4    0.042 137.340
308   lane_tuple[404] in  M6    0.035 137.488
309   lane_tuple[21]  in  M4    0.042 137.628
310   lane_tuple[149] in  M6    0.035 137.808
311   lane_tuple[277] in  M4    0.042 137.964
312   lane_tuple[405] in  M6    0.035 138.128
313   lane_tuple[22]  in  M4    0.042 138.300
314   lane_tuple[150] in  M6    0.035 138.448
315   lane_tuple[278] in  M4    0.042 138.588
316   lane_tuple[406] in  M6    0.035 138.768
317   lane_tuple[23]  in  M4    0.042 138.924
318   lane_tuple[151] in  M6    0.035 139.088
319   lane_tuple[279] in  M4    0.042 139.260
320   lane_tuple[407] in  M6    0.035 139.408
321   lane_tuple[24]  in  M4    0.042 139.548
322   lane_tuple[152] in  M6    0.035 139.728
323   lane_tuple[280] in  M4    0.042 139.884
324   lane_tuple[408] in  M6    0.035 140.048
325   lane_tuple[25]  in  M4    0.042 140.220
326   lane_tuple[153] in  M6    0.035 140.368
327   lane_tuple[281] in  M4    0.042 140.508
328   lane_tuple[409] in  M6    0.035 140.688
329   lane_tuple[26]  in  M4    0.042 140.844
330   lane_tuple[154] in  M6    0.035 141.008
331   lane_tuple[282] in  M4    0.042 141.180
332   lane_tuple[410] in  M6    0.035 141.328
333   lane_tuple[27]  in  M4    0.042 141.468
334   lane_tuple[155] in  M6    0.035 141.648
335   lane_tuple[283] in  M4    0.042 141.804
336   lane_tuple[411] in  M6    0.035 141.968
337   lane_tuple[28]  in  M4    0.042 142.140
338   lane_tuple[156] in  M6    0.035 142.288
339   lane_tuple[284] in  M4    0.042 142.428
340   lane_tuple[412] in  M6    0.035 142.608
341   lane_tuple[29]  in  M4    0.042 142.764
342   lane_tuple[157] in  M6    0.035 142.928
343   lane_tuple[285] in  M4    0.042 143.100
344   lane_tuple[413] in  M6    0.035 143.248
345   lane_tuple[30]  in  M4    0.042 143.388
346   lane_tuple[158] in  M6    0.035 143.568
347   lane_tuple[286] in  M4    0.042 143.724
348   lane_tuple[414] in  M6    0.035 143.888
349   lane_tuple[31]  in  M4    0.042 144.060
350   lane_tuple[159] in  M6    0.035 144.208
351   lane_tuple[287] in  M4    0.042 144.348
352   lane_tuple[415] in  M6    0.035 144.528
353   lane_tuple[32]  in  M4    0.042 144.684
354   lane_tuple[160] in  M6    0.035 144.848
355   lane_tuple[288] in  M4    0.042 145.020
356   lane_tuple[416] in  M6    0.035 145.168
357   lane_tuple[33]  in  M4    0.042 145.308
358   lane_tuple[161] in  M6    0.035 145.488
359   lane_tuple[289] in  M4    0.042 145.644
360   lane_tuple[417] in  M6    0.035 145.808
361   lane_tuple[34]  in  M4    0.042 145.980
362   lane_tuple[162] in  M6    0.035 146.128
363   lane_tuple[290] in  M4    0.042 146.268
364   lane_tuple[418] in  M6    0.035 146.448
365   lane_tuple[35]  in  M4    0.042 146.604
366   lane_tuple[163] in  M6    0.035 146.768
367   lane_tuple[291] in  M4    0.042 146.940
368   lane_tuple[419] in  M6    0.035 147.088
369   lane_tuple[36]  in  M4    0.042 147.228
370   lane_tuple[164] in  M6    0.035 147.408
371   lane_tuple[292] in  M4    0.042 147.564
372   lane_tuple[420] in  M6    0.035 147.728
373   lane_tuple[37]  in  M4    0.042 147.900
374   lane_tuple[165] in  M6    0.035 148.048
375   lane_tuple[293] in  M4    0.042 148.188
376   lane_tuple[421] in  M6    0.035 148.368
377   lane_tuple[38]  in  M4    0.042 148.524
378   lane_tuple[166] in  M6    0.035 148.688
379   lane_tuple[294] in  M4    0.042 148.860
380   lane_tuple[422] in  M6    0.035 149.008
381   lane_tuple[39]  in  M4    0.042 149.148
382   lane_tuple[167] in  M6    0.035 149.328
383   lane_tuple[295] in  M4    0.042 149.484
384   lane_tuple[423] in  M6    0.035 149.648
385   lane_tuple[40]  in  M4    0.042 149.820
386   lane_tuple[168] in  M6    0.035 149.968
387   lane_tuple[296] in  M4    0.042 150.108
388   lane_tuple[424] in  M6    0.035 150.288
389   lane_tuple[41]  in  M4    0.042 150.444
390   lane_tuple[169] in  M6    0.035 150.608
391   lane_tuple[297] in  M4    0.042 150.780
392   lane_tuple[425] in  M6    0.035 150.928
393   lane_tuple[42]  in  M4    0.042 151.068
394   lane_tuple[170] in  M6    0.035 151.248
395   lane_tuple[298] in  M4    0.042 151.404
396   lane_tuple[426] in  M6    0.035 151.568
397   lane_tuple[43]  in  M4    0.042 151.740
398   lane_tuple[171] in  M6    0.035 151.888
399   lane_tuple[299] in  M4    0.042 152.028
400   lane_tuple[427] in  M6    0.035 152.208
401   lane_tuple[44]  in  M4    0.042 152.364
402   lane_tuple[172] in  M6    0.035 152.528
403   lane_tuple[300] in  M4    0.042 152.700
404   lane_tuple[428] in  M6    0.035 152.848
405   lane_tuple[45]  in  M4    0.042 152.988
406   lane_tuple[173] in  M6    0.035 153.168
407   lane_tuple[301] in  M4    0.042 153.324
408   lane_tuple[429] in  M6    0.035 153.488
409   lane_tuple[46]  in  M4    0.042 153.660
410   lane_tuple[174] in  M6    0.035 153.808
411   lane_tuple[302] in  M4    0.042 153.948
412   lane_tuple[430] in  M6    0.035 154.128
413   lane_tuple[47]  in  M4    0.042 154.284
414   lane_tuple[175] in  M6    0.035 154.448
415   lane_tuple[303] in  M4    0.042 154.620
416   lane_tuple[431] in  M6    0.035 154.768
417   lane_tuple[48]  in  M4    0.042 154.908
418   lane_tuple[176] in  M6    0.035 155.088
419   lane_tuple[304] in  M4    0.042 155.244
420   lane_tuple[432] in  M6    0.035 155.408
421   lane_tuple[49]  in  M4    0.042 155.580
422   lane_tuple[177] in  M6    0.035 155.728
423   lane_tuple[305] in  M4    0.042 155.868
424   lane_tuple[433] in  M6    0.035 156.048
425   lane_tuple[50]  in  M4    0.042 156.204
426   lane_tuple[178] in  M6    0.035 156.368
427   lane_tuple[306] in  M4    0.042 156.540
428   lane_tuple[434] in  M6    0.035 156.688
429   lane_tuple[51]  in  M4    0.042 156.828
430   lane_tuple[179] in  M6    0.035 157.008
431   lane_tuple[307] in  M4    0.042 157.164
432   lane_tuple[435] in  M6    0.035 157.328
433   lane_tuple[52]  in  M4    0.042 157.500
434   lane_tuple[180] in  M6    0.035 157.648
435   lane_tuple[308] in  M4    0.042 157.788
436   lane_tuple[436] in  M6    0.035 157.968
437   lane_tuple[53]  in  M4    0.042 158.124
438   lane_tuple[181] in  M6    0.035 158.288
439   lane_tuple[309] in  M4    0.042 158.460
440   lane_tuple[437] in  M6    0.035 158.608
441   lane_tuple[54]  in  M4    0.042 158.748
442   lane_tuple[182] in  M6    0.035 158.928
443   lane_tuple[310] in  M4    0.042 159.084
444   lane_tuple[438] in  M6    0.035 159.248
445   lane_tuple[55]  in  M4    0.042 159.420
446   lane_tuple[183] in  M6    0.035 159.568
447   lane_tuple[311] in  M4    0.042 159.708
448   lane_tuple[439] in  M6    0.035 159.888
449   lane_tuple[56]  in  M4    0.042 160.044
450   lane_tuple[184] in  M6    0.035 160.208
451   lane_tuple[312] in  M4    0.042 160.332
452   lane_tuple[440] in  M6    0.035 160.528
453   lane_tuple[57]  in  M4    0.042 160.668
454   lane_tuple[185] in  M6    0.035 160.848
455   lane_tuple[313] in  M4    0.042 161.004
456   lane_tuple[441] in  M6    0.035 161.168
457   lane_tuple[58]  in  M4    0.042 161.292
458   lane_tuple[186] in  M6    0.035 161.488
459   lane_tuple[314] in  M4    0.042 161.628
460   lane_tuple[442] in  M6    0.035 161.808
461   lane_tuple[59]  in  M4    0.042 161.964
462   lane_tuple[187] in  M6    0.035 162.128
463   lane_tuple[315] in  M4    0.042 162.252
464   lane_tuple[443] in  M6    0.035 162.448
465   lane_tuple[60]  in  M4    0.042 162.588
466   lane_tuple[188] in  M6    0.035 162.768
467   lane_tuple[316] in  M4    0.042 162.924
468   lane_tuple[444] in  M6    0.035 163.088
469   lane_tuple[61]  in  M4    0.042 163.212
470   lane_tuple[189] in  M6    0.035 163.408
471   lane_tuple[317] in  M4    0.042 163.548
472   lane_tuple[445] in  M6    0.035 163.728
473   lane_tuple[62]  in  M4    0.042 163.884
474   lane_tuple[190] in  M6    0.035 164.048
475   lane_tuple[318] in  M4    0.042 164.172
476   lane_tuple[446] in  M6    0.035 164.368
477   lane_tuple[63]  in  M4    0.042 164.508
478   lane_tuple[191] in  M6    0.035 164.688
479   lane_tuple[319] in  M4    0.042 164.844
480   lane_tuple[447] in  M6    0.035 165.008
481   lane_tuple[64]  in  M4    0.042 165.132
482   lane_tuple[192] in  M6    0.035 165.328
483   lane_tuple[320] in  M4    0.042 165.468
484   lane_tuple[448] in  M6    0.035 165.648
485   lane_tuple[65]  in  M4    0.042 165.804
486   lane_tuple[193] in  M6    0.035 165.968
487   lane_tuple[321] in  M4    0.042 166.092
488   lane_tuple[449] in  M6    0.035 166.288
489   lane_tuple[66]  in  M4    0.042 166.428
490   lane_tuple[194] in  M6    0.035 166.608
491   lane_tuple[322] in  M4    0.042 166.764
492   lane_tuple[450] in  M6    0.035 166.928
493   lane_tuple[67]  in  M4    0.042 167.052
494   lane_tuple[195] in  M6    0.035 167.248
495   lane_tuple[323] in  M4    0.042 167.388
496   lane_tuple[451] in  M6    0.035 167.568
497   lane_tuple[68]  in  M4    0.042 167.724
498   lane_tuple[196] in  M6    0.035 167.888
499   lane_tuple[324] in  M4    0.042 168.012
500   lane_tuple[452] in  M6    0.035 168.208
501   lane_tuple[69]  in  M4    0.042 168.348
502   lane_tuple[197] in  M6    0.035 168.528
503   lane_tuple[325] in  M4    0.042 168.684
504   lane_tuple[453] in  M6    0.035 168.848
505   lane_tuple[70]  in  M4    0.042 168.972
506   lane_tuple[198] in  M6    0.035 169.168
507   lane_tuple[326] in  M4    0.042 169.308
508   lane_tuple[454] in  M6    0.035 169.488
509   lane_tuple[71]  in  M4    0.042 169.644
510   lane_tuple[199] in  M6    0.035 169.808
511   lane_tuple[327] in  M4    0.042 169.932
512   lane_tuple[455] in  M6    0.035 170.128
513   lane_tuple[72]  in  M4    0.042 170.268
514   lane_tuple[200] in  M6    0.035 170.448
515   lane_tuple[328] in  M4    0.042 170.604
516   lane_tuple[456] in  M6    0.035 170.768
517   lane_tuple[73]  in  M4    0.042 170.892
518   lane_tuple[201] in  M6    0.035 171.088
519   lane_tuple[329] in  M4    0.042 171.228
520   lane_tuple[457] in  M6    0.035 171.408
521   lane_tuple[74]  in  M4    0.042 171.564
522   lane_tuple[202] in  M6    0.035 171.728
523   lane_tuple[330] in  M4    0.042 171.852
524   lane_tuple[458] in  M6    0.035 172.048
525   lane_tuple[75]  in  M4    0.042 172.188
526   lane_tuple[203] in  M6    0.035 172.368
527   lane_tuple[331] in  M4    0.042 172.524
528   lane_tuple[459] in  M6    0.035 172.688
529   lane_tuple[76]  in  M4    0.042 172.812
530   lane_tuple[204] in  M6    0.035 173.008
531   lane_tuple[332] in  M4    0.042 173.148
532   lane_tuple[460] in  M6    0.035 173.328
533   lane_tuple[77]  in  M4    0.042 173.484
534   lane_tuple[205] in  M6    0.035 173.648
535   lane_tuple[333] in  M4    0.042 173.772
536   lane_tuple[461] in  M6    0.035 173.968
537   lane_tuple[78]  in  M4    0.042 174.108
538   lane_tuple[206] in  M6    0.035 174.288
539   lane_tuple[334] in  M4    0.042 174.444
540   lane_tuple[462] in  M6    0.035 174.608
541   lane_tuple[79]  in  M4    0.042 174.732
542   lane_tuple[207] in  M6    0.035 174.928
543   lane_tuple[335] in  M4    0.042 175.068
544   lane_tuple[463] in  M6    0.035 175.248
545   lane_tuple[80]  in  M4    0.042 175.404
546   lane_tuple[208] in  M6    0.035 175.568
547   lane_tuple[336] in  M4    0.042 175.692
548   lane_tuple[464] in  M6    0.035 175.888
549   lane_tuple[81]  in  M4    0.042 176.028
550   lane_tuple[209] in  M6    0.035 176.208
551   lane_tuple[337] in  M4    0.042 176.364
552   lane_tuple[465] in  M6    0.035 176.528
553   lane_tuple[82]  in  M4    0.042 176.652
554   lane_tuple[210] in  M6    0.035 176.848
555   lane_tuple[338] in  M4    0.042 176.988
556   lane_tuple[466] in  M6    0.035 177.168
557   lane_tuple[83]  in  M4    0.042 177.324
558   lane_tuple[211] in  M6    0.035 177.488
559   lane_tuple[339] in  M4    0.042 177.612
560   lane_tuple[467] in  M6    0.035 177.808
561   lane_tuple[84]  in  M4    0.042 177.948
562   lane_tuple[212] in  M6    0.035 178.128
563   lane_tuple[340] in  M4    0.042 178.284
564   lane_tuple[468] in  M6    0.035 178.448
565   lane_tuple[85]  in  M4    0.042 178.572
566   lane_tuple[213] in  M6    0.035 178.768
567   lane_tuple[341] in  M4    0.042 178.908
568   lane_tuple[469] in  M6    0.035 179.088
569   lane_tuple[86]  in  M4    0.042 179.244
570   lane_tuple[214] in  M6    0.035 179.408
571   lane_tuple[342] in  M4    0.042 179.532
572   lane_tuple[470] in  M6    0.035 179.728
573   lane_tuple[87]  in  M4    0.042 179.868
574   lane_tuple[215] in  M6    0.035 180.048
575   lane_tuple[343] in  M4    0.042 180.204
576   lane_tuple[471] in  M6    0.035 180.368
577   lane_tuple[88]  in  M4    0.042 180.492
578   lane_tuple[216] in  M6    0.035 180.688
579   lane_tuple[344] in  M4    0.042 180.828
580   lane_tuple[472] in  M6    0.035 181.008
581   lane_tuple[89]  in  M4    0.042 181.164
582   lane_tuple[217] in  M6    0.035 181.328
583   lane_tuple[345] in  M4    0.042 181.452
584   lane_tuple[473] in  M6    0.035 181.648
585   lane_tuple[90]  in  M4    0.042 181.788
586   lane_tuple[218] in  M6    0.035 181.968
587   lane_tuple[346] in  M4    0.042 182.124
588   lane_tuple[474] in  M6    0.035 182.288
589   lane_tuple[91]  in  M4    0.042 182.412
590   lane_tuple[219] in  M6    0.035 182.608
591   lane_tuple[347] in  M4    0.042 182.748
592   lane_tuple[475] in  M6    0.035 182.928
593   lane_tuple[92]  in  M4    0.042 183.084
594   lane_tuple[220] in  M6    0.035 183.248
595   lane_tuple[348] in  M4    0.042 183.372
596   lane_tuple[476] in  M6    0.035 183.568
597   lane_tuple[93]  in  M4    0.042 183.708
598   lane_tuple[221] in  M6    0.035 183.888
599   lane_tuple[349] in  M4    0.042 184.044
600   lane_tuple[477] in  M6    0.035 184.208
601   lane_tuple[94]  in  M4    0.042 184.332
602   lane_tuple[222] in  M6    0.035 184.528
603   lane_tuple[350] in  M4    0.042 184.668
604   lane_tuple[478] in  M6    0.035 184.848
605   lane_tuple[95]  in  M4    0.042 185.004
606   lane_tuple[223] in  M6    0.035 185.168
607   lane_tuple[351] in  M4    0.042 185.292
608   lane_tuple[479] in  M6    0.035 185.488
===== =============== === ===== ===== =======

North side
==========

The pins of the north side are listed in the table below,
in their order along it.

===== ============== === ===== ======= =======
Order Pin            Dir Layer x, um   y, um
===== ============== === ===== ======= =======
1     line_data[0]   out M5    4.236   189.498
2     line_data[1]   out M5    4.716   189.498
3     line_data[2]   out M5    5.196   189.498
4     line_data[3]   out M5    5.628   189.498
5     line_data[4]   out M5    6.108   189.498
6     line_data[5]   out M5    6.588   189.498
7     line_data[6]   out M5    7.068   189.498
8     line_data[7]   out M5    7.548   189.498
9     line_data[8]   out M5    7.980   189.498
10    line_data[9]   out M5    8.460   189.498
11    line_data[10]  out M5    8.940   189.498
12    line_data[11]  out M5    9.420   189.498
13    line_data[12]  out M5    9.900   189.498
14    line_data[13]  out M5    10.332  189.498
15    line_data[14]  out M5    10.812  189.498
16    line_data[15]  out M5    11.292  189.498
17    line_data[16]  out M5    11.772  189.498
18    line_data[17]  out M5    12.252  189.498
19    line_data[18]  out M5    12.684  189.498
20    line_data[19]  out M5    13.164  189.498
21    line_data[20]  out M5    13.644  189.498
22    line_data[21]  out M5    14.124  189.498
23    line_data[22]  out M5    14.604  189.498
24    line_data[23]  out M5    15.036  189.498
25    line_data[24]  out M5    15.516  189.498
26    line_data[25]  out M5    15.996  189.498
27    line_data[26]  out M5    16.476  189.498
28    line_data[27]  out M5    16.956  189.498
29    line_data[28]  out M5    17.388  189.498
30    line_data[29]  out M5    17.868  189.498
31    line_data[30]  out M5    18.348  189.498
32    line_data[31]  out M5    18.828  189.498
33    line_data[32]  out M5    19.308  189.498
34    line_data[33]  out M5    19.740  189.498
35    line_data[34]  out M5    20.220  189.498
36    line_data[35]  out M5    20.700  189.498
37    line_data[36]  out M5    21.180  189.498
38    line_data[37]  out M5    21.660  189.498
39    line_data[38]  out M5    22.092  189.498
40    line_data[39]  out M5    22.572  189.498
41    line_data[40]  out M5    23.052  189.498
42    line_data[41]  out M5    23.532  189.498
43    line_data[42]  out M5    24.012  189.498
44    line_data[43]  out M5    24.444  189.498
45    line_data[44]  out M5    24.924  189.498
46    line_data[45]  out M5    25.404  189.498
47    line_data[46]  out M5    25.884  189.498
48    line_data[47]  out M5    26.364  189.498
49    line_data[48]  out M5    26.796  189.498
50    line_data[49]  out M5    27.276  189.498
51    line_data[50]  out M5    27.756  189.498
52    line_data[51]  out M5    28.236  189.498
53    line_data[52]  out M5    28.716  189.498
54    line_data[53]  out M5    29.148  189.498
55    line_data[54]  out M5    29.628  189.498
56    line_data[55]  out M5    30.108  189.498
57    line_data[56]  out M5    30.588  189.498
58    line_data[57]  out M5    31.068  189.498
59    line_data[58]  out M5    31.500  189.498
60    line_data[59]  out M5    31.980  189.498
61    line_data[60]  out M5    32.460  189.498
62    line_data[61]  out M5    32.940  189.498
63    line_data[62]  out M5    33.420  189.498
64    line_data[63]  out M5    33.852  189.498
65    line_data[64]  out M5    34.332  189.498
66    line_data[65]  out M5    34.812  189.498
67    line_data[66]  out M5    35.292  189.498
68    line_data[67]  out M5    35.772  189.498
69    line_data[68]  out M5    36.204  189.498
70    line_data[69]  out M5    36.684  189.498
71    line_data[70]  out M5    37.164  189.498
72    line_data[71]  out M5    37.644  189.498
73    line_data[72]  out M5    38.124  189.498
74    line_data[73]  out M5    38.556  189.498
75    line_data[74]  out M5    39.036  189.498
76    line_data[75]  out M5    39.516  189.498
77    line_data[76]  out M5    39.996  189.498
78    line_data[77]  out M5    40.476  189.498
79    line_data[78]  out M5    40.908  189.498
80    line_data[79]  out M5    41.388  189.498
81    line_data[80]  out M5    41.868  189.498
82    line_data[81]  out M5    42.348  189.498
83    line_data[82]  out M5    42.828  189.498
84    line_data[83]  out M5    43.260  189.498
85    line_data[84]  out M5    43.740  189.498
86    line_data[85]  out M5    44.220  189.498
87    line_data[86]  out M5    44.700  189.498
88    line_data[87]  out M5    45.180  189.498
89    line_data[88]  out M5    45.612  189.498
90    line_data[89]  out M5    46.092  189.498
91    line_data[90]  out M5    46.572  189.498
92    line_data[91]  out M5    47.052  189.498
93    line_data[92]  out M5    47.532  189.498
94    line_data[93]  out M5    47.964  189.498
95    line_data[94]  out M5    48.444  189.498
96    line_data[95]  out M5    48.924  189.498
97    line_data[96]  out M5    49.404  189.498
98    line_data[97]  out M5    49.884  189.498
99    line_data[98]  out M5    50.316  189.498
100   line_data[99]  out M5    50.796  189.498
101   line_data[100] out M5    51.276  189.498
102   line_data[101] out M5    51.756  189.498
103   line_data[102] out M5    52.236  189.498
104   line_data[103] out M5    52.668  189.498
105   line_data[104] out M5    53.148  189.498
106   line_data[105] out M5    53.628  189.498
107   line_data[106] out M5    54.108  189.498
108   line_data[107] out M5    54.588  189.498
109   line_data[108] out M5    55.020  189.498
110   line_data[109] out M5    55.500  189.498
111   line_data[110] out M5    55.980  189.498
112   line_data[111] out M5    56.460  189.498
113   line_data[112] out M5    56.940  189.498
114   line_data[113] out M5    57.372  189.498
115   line_data[114] out M5    57.852  189.498
116   line_data[115] out M5    58.332  189.498
117   line_data[116] out M5    58.812  189.498
118   line_data[117] out M5    59.292  189.498
119   line_data[118] out M5    59.724  189.498
120   line_data[119] out M5    60.204  189.498
121   line_data[120] out M5    60.684  189.498
122   line_data[121] out M5    61.164  189.498
123   line_data[122] out M5    61.644  189.498
124   line_data[123] out M5    62.076  189.498
125   line_data[124] out M5    62.556  189.498
126   line_data[125] out M5    63.036  189.498
127   line_data[126] out M5    63.516  189.498
128   line_data[127] out M5    63.996  189.498
129   line_data[128] out M5    64.428  189.498
130   line_data[129] out M5    64.908  189.498
131   line_data[130] out M5    65.388  189.498
132   line_data[131] out M5    65.868  189.498
133   line_data[132] out M5    66.348  189.498
134   line_data[133] out M5    66.780  189.498
135   line_data[134] out M5    67.260  189.498
136   line_data[135] out M5    67.740  189.498
137   line_data[136] out M5    68.220  189.498
138   line_data[137] out M5    68.700  189.498
139   line_data[138] out M5    69.132  189.498
140   line_data[139] out M5    69.612  189.498
141   line_data[140] out M5    70.092  189.498
142   line_data[141] out M5    70.572  189.498
143   line_data[142] out M5    71.052  189.498
144   line_data[143] out M5    71.484  189.498
145   line_data[144] out M5    71.964  189.498
146   line_data[145] out M5    72.444  189.498
147   line_data[146] out M5    72.924  189.498
148   line_data[147] out M5    73.404  189.498
149   line_data[148] out M5    73.836  189.498
150   line_data[149] out M5    74.316  189.498
151   line_data[150] out M5    74.796  189.498
152   line_data[151] out M5    75.276  189.498
153   line_data[152] out M5    75.756  189.498
154   line_data[153] out M5    76.188  189.498
155   line_data[154] out M5    76.668  189.498
156   line_data[155] out M5    77.148  189.498
157   line_data[156] out M5    77.628  189.498
158   line_data[157] out M5    78.108  189.498
159   line_data[158] out M5    78.540  189.498
160   line_data[159] out M5    79.020  189.498
161   line_data[160] out M5    79.500  189.498
162   line_data[161] out M5    79.980  189.498
163   line_data[162] out M5    80.460  189.498
164   line_data[163] out M5    80.892  189.498
165   line_data[164] out M5    81.372  189.498
166   line_data[165] out M5    81.852  189.498
167   line_data[166] out M5    82.332  189.498
168   line_data[167] out M5    82.812  189.498
169   line_data[168] out M5    83.244  189.498
170   line_data[169] out M5    83.724  189.498
171   line_data[170] out M5    84.204  189.498
172   line_data[171] out M5    84.684  189.498
173   line_data[172] out M5    85.164  189.498
174   line_data[173] out M5    85.596  189.498
175   line_data[174] out M5    86.076  189.498
176   line_data[175] out M5    86.556  189.498
177   line_data[176] out M5    87.036  189.498
178   line_data[177] out M5    87.516  189.498
179   line_data[178] out M5    87.948  189.498
180   line_data[179] out M5    88.428  189.498
181   line_data[180] out M5    88.908  189.498
182   line_data[181] out M5    89.388  189.498
183   line_data[182] out M5    89.868  189.498
184   line_data[183] out M5    90.300  189.498
185   line_data[184] out M5    90.780  189.498
186   line_data[185] out M5    91.260  189.498
187   line_data[186] out M5    91.740  189.498
188   line_data[187] out M5    92.220  189.498
189   line_data[188] out M5    92.652  189.498
190   line_data[189] out M5    93.132  189.498
191   line_data[190] out M5    93.612  189.498
192   line_data[191] out M5    94.092  189.498
193   line_data[192] out M5    94.572  189.498
194   line_data[193] out M5    95.004  189.498
195   line_data[194] out M5    95.484  189.498
196   line_data[195] out M5    95.964  189.498
197   line_data[196] out M5    96.444  189.498
198   line_data[197] out M5    96.924  189.498
199   line_data[198] out M5    97.356  189.498
200   line_data[199] out M5    97.836  189.498
201   line_data[200] out M5    98.316  189.498
202   line_data[201] out M5    98.796  189.498
203   line_data[202] out M5    99.228  189.498
204   line_data[203] out M5    99.708  189.498
205   line_data[204] out M5    100.188 189.498
206   line_data[205] out M5    100.668 189.498
207   line_data[206] out M5    101.148 189.498
208   line_data[207] out M5    101.580 189.498
209   line_data[208] out M5    102.060 189.498
210   line_data[209] out M5    102.540 189.498
211   line_data[210] out M5    103.020 189.498
212   line_data[211] out M5    103.500 189.498
213   line_data[212] out M5    103.932 189.498
214   line_data[213] out M5    104.412 189.498
215   line_data[214] out M5    104.892 189.498
216   line_data[215] out M5    105.372 189.498
217   line_data[216] out M5    105.852 189.498
218   line_data[217] out M5    106.284 189.498
219   line_data[218] out M5    106.764 189.498
220   line_data[219] out M5    107.244 189.498
221   line_data[220] out M5    107.724 189.498
222   line_data[221] out M5    108.204 189.498
223   line_data[222] out M5    108.636 189.498
224   line_data[223] out M5    109.116 189.498
225   line_data[224] out M5    109.596 189.498
226   line_data[225] out M5    110.076 189.498
227   line_data[226] out M5    110.556 189.498
228   line_data[227] out M5    110.988 189.498
229   line_data[228] out M5    111.468 189.498
230   line_data[229] out M5    111.948 189.498
231   line_data[230] out M5    112.428 189.498
232   line_data[231] out M5    112.908 189.498
233   line_data[232] out M5    113.340 189.498
234   line_data[233] out M5    113.820 189.498
235   line_data[234] out M5    114.300 189.498
236   line_data[235] out M5    114.780 189.498
237   line_data[236] out M5    115.260 189.498
238   line_data[237] out M5    115.692 189.498
239   line_data[238] out M5    116.172 189.498
240   line_data[239] out M5    116.652 189.498
241   line_data[240] out M5    117.132 189.498
242   line_data[241] out M5    117.612 189.498
243   line_data[242] out M5    118.044 189.498
244   line_data[243] out M5    118.524 189.498
245   line_data[244] out M5    119.004 189.498
246   line_data[245] out M5    119.484 189.498
247   line_data[246] out M5    119.964 189.498
248   line_data[247] out M5    120.396 189.498
249   line_data[248] out M5    120.876 189.498
250   line_data[249] out M5    121.356 189.498
251   line_data[250] out M5    121.836 189.498
252   line_data[251] out M5    122.316 189.498
253   line_data[252] out M5    122.748 189.498
254   line_data[253] out M5    123.228 189.498
255   line_data[254] out M5    123.708 189.498
256   line_data[255] out M5    124.188 189.498
257   line_valid     out M5    124.668 189.498
258   line_ready     in  M5    125.100 189.498
259   line_keep[0]   out M5    125.580 189.498
260   line_keep[1]   out M5    126.060 189.498
261   line_keep[2]   out M5    126.540 189.498
262   line_keep[3]   out M5    127.020 189.498
263   line_cell[0]   out M5    127.452 189.498
264   line_cell[1]   out M5    127.932 189.498
265   line_cell[2]   out M5    128.412 189.498
266   line_cell[3]   out M5    128.892 189.498
267   line_cell[4]   out M5    129.372 189.498
268   line_cell[5]   out M5    129.804 189.498
269   line_cell[6]   out M5    130.284 189.498
270   line_cell[7]   out M5    130.764 189.498
271   line_data[256] out M5    131.244 189.498
272   line_data[257] out M5    131.724 189.498
273   line_data[258] out M5    132.156 189.498
274   line_data[259] out M5    132.636 189.498
275   line_data[260] out M5    133.116 189.498
276   line_data[261] out M5    133.596 189.498
277   line_data[262] out M5    134.076 189.498
278   line_data[263] out M5    134.508 189.498
279   line_data[264] out M5    134.988 189.498
280   line_data[265] out M5    135.468 189.498
281   line_data[266] out M5    135.948 189.498
282   line_data[267] out M5    136.428 189.498
283   line_data[268] out M5    136.860 189.498
284   line_data[269] out M5    137.340 189.498
285   line_data[270] out M5    137.820 189.498
286   line_data[271] out M5    138.300 189.498
287   line_data[272] out M5    138.780 189.498
288   line_data[273] out M5    139.212 189.498
289   line_data[274] out M5    139.692 189.498
290   line_data[275] out M5    140.172 189.498
291   line_data[276] out M5    140.652 189.498
292   line_data[277] out M5    141.132 189.498
293   line_data[278] out M5    141.564 189.498
294   line_data[279] out M5    142.044 189.498
295   line_data[280] out M5    142.524 189.498
296   line_data[281] out M5    143.004 189.498
297   line_data[282] out M5    143.484 189.498
298   line_data[283] out M5    143.916 189.498
299   line_data[284] out M5    144.396 189.498
300   line_data[285] out M5    144.876 189.498
301   line_data[286] out M5    145.356 189.498
302   line_data[287] out M5    145.836 189.498
303   line_data[288] out M5    146.268 189.498
304   line_data[289] out M5    146.748 189.498
305   line_data[290] out M5    147.228 189.498
306   line_data[291] out M5    147.708 189.498
307   line_data[292] out M5    148.188 189.498
308   line_data[293] out M5    148.620 189.498
309   line_data[294] out M5    149.100 189.498
310   line_data[295] out M5    149.580 189.498
311   line_data[296] out M5    150.060 189.498
312   line_data[297] out M5    150.540 189.498
313   line_data[298] out M5    150.972 189.498
314   line_data[299] out M5    151.452 189.498
315   line_data[300] out M5    151.932 189.498
316   line_data[301] out M5    152.412 189.498
317   line_data[302] out M5    152.892 189.498
318   line_data[303] out M5    153.324 189.498
319   line_data[304] out M5    153.804 189.498
320   line_data[305] out M5    154.284 189.498
321   line_data[306] out M5    154.764 189.498
322   line_data[307] out M5    155.244 189.498
323   line_data[308] out M5    155.676 189.498
324   line_data[309] out M5    156.156 189.498
325   line_data[310] out M5    156.636 189.498
326   line_data[311] out M5    157.116 189.498
327   line_data[312] out M5    157.596 189.498
328   line_data[313] out M5    158.028 189.498
329   line_data[314] out M5    158.508 189.498
330   line_data[315] out M5    158.988 189.498
331   line_data[316] out M5    159.468 189.498
332   line_data[317] out M5    159.948 189.498
333   line_data[318] out M5    160.380 189.498
334   line_data[319] out M5    160.860 189.498
335   line_data[320] out M5    161.340 189.498
336   line_data[321] out M5    161.820 189.498
337   line_data[322] out M5    162.300 189.498
338   line_data[323] out M5    162.732 189.498
339   line_data[324] out M5    163.212 189.498
340   line_data[325] out M5    163.692 189.498
341   line_data[326] out M5    164.172 189.498
342   line_data[327] out M5    164.652 189.498
343   line_data[328] out M5    165.084 189.498
344   line_data[329] out M5    165.564 189.498
345   line_data[330] out M5    166.044 189.498
346   line_data[331] out M5    166.524 189.498
347   line_data[332] out M5    167.004 189.498
348   line_data[333] out M5    167.436 189.498
349   line_data[334] out M5    167.916 189.498
350   line_data[335] out M5    168.396 189.498
351   line_data[336] out M5    168.876 189.498
352   line_data[337] out M5    169.356 189.498
353   line_data[338] out M5    169.788 189.498
354   line_data[339] out M5    170.268 189.498
355   line_data[340] out M5    170.748 189.498
356   line_data[341] out M5    171.228 189.498
357   line_data[342] out M5    171.708 189.498
358   line_data[343] out M5    172.140 189.498
359   line_data[344] out M5    172.620 189.498
360   line_data[345] out M5    173.100 189.498
361   line_data[346] out M5    173.580 189.498
362   line_data[347] out M5    174.060 189.498
363   line_data[348] out M5    174.492 189.498
364   line_data[349] out M5    174.972 189.498
365   line_data[350] out M5    175.452 189.498
366   line_data[351] out M5    175.932 189.498
367   line_data[352] out M5    176.412 189.498
368   line_data[353] out M5    176.844 189.498
369   line_data[354] out M5    177.324 189.498
370   line_data[355] out M5    177.804 189.498
371   line_data[356] out M5    178.284 189.498
372   line_data[357] out M5    178.764 189.498
373   line_data[358] out M5    179.196 189.498
374   line_data[359] out M5    179.676 189.498
375   line_data[360] out M5    180.156 189.498
376   line_data[361] out M5    180.636 189.498
377   line_data[362] out M5    181.116 189.498
378   line_data[363] out M5    181.548 189.498
379   line_data[364] out M5    182.028 189.498
380   line_data[365] out M5    182.508 189.498
381   line_data[366] out M5    182.988 189.498
382   line_data[367] out M5    183.468 189.498
383   line_data[368] out M5    183.900 189.498
384   line_data[369] out M5    184.380 189.498
385   line_data[370] out M5    184.860 189.498
386   line_data[371] out M5    185.340 189.498
387   line_data[372] out M5    185.820 189.498
388   line_data[373] out M5    186.252 189.498
389   line_data[374] out M5    186.732 189.498
390   line_data[375] out M5    187.212 189.498
391   line_data[376] out M5    187.692 189.498
392   line_data[377] out M5    188.172 189.498
393   line_data[378] out M5    188.604 189.498
394   line_data[379] out M5    189.084 189.498
395   line_data[380] out M5    189.564 189.498
396   line_data[381] out M5    190.044 189.498
397   line_data[382] out M5    190.524 189.498
398   line_data[383] out M5    190.956 189.498
399   line_data[384] out M5    191.436 189.498
400   line_data[385] out M5    191.916 189.498
401   line_data[386] out M5    192.396 189.498
402   line_data[387] out M5    192.876 189.498
403   line_data[388] out M5    193.308 189.498
404   line_data[389] out M5    193.788 189.498
405   line_data[390] out M5    194.268 189.498
406   line_data[391] out M5    194.748 189.498
407   line_data[392] out M5    195.228 189.498
408   line_data[393] out M5    195.660 189.498
409   line_data[394] out M5    196.140 189.498
410   line_data[395] out M5    196.620 189.498
411   line_data[396] out M5    197.100 189.498
412   line_data[397] out M5    197.580 189.498
413   line_data[398] out M5    198.012 189.498
414   line_data[399] out M5    198.492 189.498
415   line_data[400] out M5    198.972 189.498
416   line_data[401] out M5    199.452 189.498
417   line_data[402] out M5    199.932 189.498
418   line_data[403] out M5    200.364 189.498
419   line_data[404] out M5    200.844 189.498
420   line_data[405] out M5    201.324 189.498
421   line_data[406] out M5    201.804 189.498
422   line_data[407] out M5    202.284 189.498
423   line_data[408] out M5    202.716 189.498
424   line_data[409] out M5    203.196 189.498
425   line_data[410] out M5    203.676 189.498
426   line_data[411] out M5    204.156 189.498
427   line_data[412] out M5    204.636 189.498
428   line_data[413] out M5    205.068 189.498
429   line_data[414] out M5    205.548 189.498
430   line_data[415] out M5    206.028 189.498
431   line_data[416] out M5    206.508 189.498
432   line_data[417] out M5    206.988 189.498
433   line_data[418] out M5    207.420 189.498
434   line_data[419] out M5    207.900 189.498
435   line_data[420] out M5    208.380 189.498
436   line_data[421] out M5    208.860 189.498
437   line_data[422] out M5    209.340 189.498
438   line_data[423] out M5    209.772 189.498
439   line_data[424] out M5    210.252 189.498
440   line_data[425] out M5    210.732 189.498
441   line_data[426] out M5    211.212 189.498
442   line_data[427] out M5    211.692 189.498
443   line_data[428] out M5    212.124 189.498
444   line_data[429] out M5    212.604 189.498
445   line_data[430] out M5    213.084 189.498
446   line_data[431] out M5    213.564 189.498
447   line_data[432] out M5    214.044 189.498
448   line_data[433] out M5    214.476 189.498
449   line_data[434] out M5    214.956 189.498
450   line_data[435] out M5    215.436 189.498
451   line_data[436] out M5    215.916 189.498
452   line_data[437] out M5    216.396 189.498
453   line_data[438] out M5    216.828 189.498
454   line_data[439] out M5    217.308 189.498
455   line_data[440] out M5    217.788 189.498
456   line_data[441] out M5    218.268 189.498
457   line_data[442] out M5    218.748 189.498
458   line_data[443] out M5    219.180 189.498
459   line_data[444] out M5    219.660 189.498
460   line_data[445] out M5    220.140 189.498
461   line_data[446] out M5    220.620 189.498
462   line_data[447] out M5    221.100 189.498
463   line_data[448] out M5    221.532 189.498
464   line_data[449] out M5    222.012 189.498
465   line_data[450] out M5    222.492 189.498
466   line_data[451] out M5    222.972 189.498
467   line_data[452] out M5    223.452 189.498
468   line_data[453] out M5    223.884 189.498
469   line_data[454] out M5    224.364 189.498
470   line_data[455] out M5    224.844 189.498
471   line_data[456] out M5    225.324 189.498
472   line_data[457] out M5    225.804 189.498
473   line_data[458] out M5    226.236 189.498
474   line_data[459] out M5    226.716 189.498
475   line_data[460] out M5    227.196 189.498
476   line_data[461] out M5    227.676 189.498
477   line_data[462] out M5    228.156 189.498
478   line_data[463] out M5    228.588 189.498
479   line_data[464] out M5    229.068 189.498
480   line_data[465] out M5    229.548 189.498
481   line_data[466] out M5    230.028 189.498
482   line_data[467] out M5    230.508 189.498
483   line_data[468] out M5    230.940 189.498
484   line_data[469] out M5    231.420 189.498
485   line_data[470] out M5    231.900 189.498
486   line_data[471] out M5    232.380 189.498
487   line_data[472] out M5    232.860 189.498
488   line_data[473] out M5    233.292 189.498
489   line_data[474] out M5    233.772 189.498
490   line_data[475] out M5    234.252 189.498
491   line_data[476] out M5    234.732 189.498
492   line_data[477] out M5    235.212 189.498
493   line_data[478] out M5    235.644 189.498
494   line_data[479] out M5    236.124 189.498
495   line_data[480] out M5    236.604 189.498
496   line_data[481] out M5    237.084 189.498
497   line_data[482] out M5    237.564 189.498
498   line_data[483] out M5    237.996 189.498
499   line_data[484] out M5    238.476 189.498
500   line_data[485] out M5    238.956 189.498
501   line_data[486] out M5    239.436 189.498
502   line_data[487] out M5    239.916 189.498
503   line_data[488] out M5    240.348 189.498
504   line_data[489] out M5    240.828 189.498
505   line_data[490] out M5    241.308 189.498
506   line_data[491] out M5    241.788 189.498
507   line_data[492] out M5    242.268 189.498
508   line_data[493] out M5    242.700 189.498
509   line_data[494] out M5    243.180 189.498
510   line_data[495] out M5    243.660 189.498
511   line_data[496] out M5    244.140 189.498
512   line_data[497] out M5    244.620 189.498
513   line_data[498] out M5    245.052 189.498
514   line_data[499] out M5    245.532 189.498
515   line_data[500] out M5    246.012 189.498
516   line_data[501] out M5    246.492 189.498
517   line_data[502] out M5    246.972 189.498
518   line_data[503] out M5    247.404 189.498
519   line_data[504] out M5    247.884 189.498
520   line_data[505] out M5    248.364 189.498
521   line_data[506] out M5    248.844 189.498
522   line_data[507] out M5    249.324 189.498
523   line_data[508] out M5    249.756 189.498
524   line_data[509] out M5    250.236 189.498
525   line_data[510] out M5    250.716 189.498
526   line_data[511] out M5    251.196 189.498
===== ============== === ===== ======= =======
