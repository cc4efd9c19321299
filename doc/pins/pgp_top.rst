.. ============================================================================
.. pgp_top.rst : pin order of pgp_top, generated
.. ============================================================================

==================
pgp_top: pin order
==================

This table is written by ``scripts/pin_order.py`` from the routed DEF of
``pgp_top`` (``make pin-tables``) and is not edited by hand. Positions are
the centres of the pin shapes in um from the lower left corner of the die.
Pins on the south and north edges are counted from west to east, and pins
on the west and east edges from south to north, starting at 1.

Sides
=====

The signal pins of each side are summarized in the table below.

=========== ==== ============== ============ ==============
Side        Pins Layers         First        Last
=========== ==== ============== ============ ==============
west        518  M4 294, M6 224 tin_valid    tin_data[479]
south       120  M5 60, M7 60   core_clk     cfg_clk
notch west  14   M4 7, M6 7     lout_valid   lout_cell[7]
notch south 512  M5 256, M7 256 lout_data[0] lout_data[511]
=========== ==== ============== ============ ==============

The supply pins are listed in the table below.

=== ====== ====== ======
Pin Use    Layers Shapes
=== ====== ====== ======
VDD power  M9     35
VSS ground M9     35
=== ====== ====== ======

West side
=========

The pins of the west side are listed in the table below,
in their order along it.

===== ============= === ===== ===== =======
Order Pin           Dir Layer x, um y, um
===== ============= === ===== ===== =======
1     tin_valid     in  M4    0.042 2.316
2     tin_ready     out M4    0.042 2.892
3     tin_keep[0]   in  M6    0.035 3.472
4     tin_keep[1]   in  M4    0.042 4.044
5     tin_keep[2]   in  M6    0.035 4.624
6     tin_keep[3]   in  M6    0.035 5.264
7     tin_data[96]  in  M4    0.042 5.868
8     tin_data[224] in  M6    0.035 6.416
9     tin_data[352] in  M4    0.042 7.020
10    tin_data[480] in  M4    0.042 7.596
11    tin_data[97]  in  M6    0.035 8.208
12    tin_data[225] in  M4    0.042 8.748
13    tin_data[353] in  M6    0.035 9.360
14    tin_data[481] in  M4    0.042 9.996
15    tin_data[98]  in  M4    0.042 10.572
16    tin_data[226] in  M4    0.042 11.148
17    tin_data[354] in  M4    0.042 11.724
18    tin_data[482] in  M6    0.035 12.304
19    tin_data[99]  in  M4    0.042 12.876
20    tin_data[227] in  M6    0.035 13.456
21    tin_data[355] in  M6    0.035 14.096
22    tin_data[483] in  M4    0.042 14.700
23    tin_data[100] in  M4    0.042 15.276
24    tin_data[228] in  M4    0.042 15.852
25    tin_data[356] in  M4    0.042 16.428
26    tin_data[484] in  M6    0.035 17.040
27    tin_data[0]   in  M4    0.042 17.100
28    tin_data[101] in  M4    0.042 17.580
29    tin_data[1]   in  M6    0.035 17.680
30    tin_data[229] in  M6    0.035 18.192
31    tin_data[2]   in  M6    0.035 18.320
32    tin_data[357] in  M4    0.042 18.828
33    tin_data[3]   in  M4    0.042 18.924
34    tin_data[485] in  M4    0.042 19.404
35    tin_data[4]   in  M4    0.042 19.500
36    tin_data[102] in  M6    0.035 19.984
37    tin_data[5]   in  M6    0.035 20.112
38    tin_data[230] in  M4    0.042 20.556
39    tin_data[6]   in  M6    0.035 20.752
40    tin_data[358] in  M6    0.035 21.136
41    tin_data[7]   in  M4    0.042 21.324
42    tin_data[486] in  M6    0.035 21.776
43    tin_data[8]   in  M6    0.035 21.904
44    tin_data[103] in  M4    0.042 22.380
45    tin_data[9]   in  M6    0.035 22.544
46    tin_data[231] in  M6    0.035 22.928
47    tin_data[10]  in  M4    0.042 23.148
48    tin_data[359] in  M4    0.042 23.532
49    tin_data[11]  in  M4    0.042 23.724
50    tin_data[487] in  M4    0.042 24.108
51    tin_data[12]  in  M6    0.035 24.336
52    tin_data[104] in  M4    0.042 24.684
53    tin_data[13]  in  M4    0.042 24.876
54    tin_data[232] in  M4    0.042 25.260
55    tin_data[14]  in  M4    0.042 25.548
56    tin_data[360] in  M6    0.035 25.872
57    tin_data[15]  in  M6    0.035 26.128
58    tin_data[488] in  M4    0.042 26.508
59    tin_data[16]  in  M6    0.035 26.768
60    tin_data[105] in  M4    0.042 27.084
61    tin_data[17]  in  M4    0.042 27.372
62    tin_data[233] in  M4    0.042 27.660
63    tin_data[18]  in  M4    0.042 27.948
64    tin_data[361] in  M4    0.042 28.236
65    tin_data[19]  in  M6    0.035 28.560
66    tin_data[489] in  M6    0.035 28.816
67    tin_data[20]  in  M4    0.042 29.100
68    tin_data[106] in  M4    0.042 29.388
69    tin_data[21]  in  M4    0.042 29.772
70    tin_data[234] in  M6    0.035 29.968
71    tin_data[22]  in  M6    0.035 30.352
72    tin_data[362] in  M6    0.035 30.608
73    tin_data[23]  in  M6    0.035 30.992
74    tin_data[490] in  M4    0.042 31.212
75    tin_data[107] in  M4    0.042 31.788
76    tin_data[128] in  M4    0.042 32.172
77    tin_data[235] in  M4    0.042 32.364
78    tin_data[129] in  M6    0.035 32.784
79    tin_data[363] in  M4    0.042 32.940
80    tin_data[130] in  M4    0.042 33.324
81    tin_data[491] in  M6    0.035 33.552
82    tin_data[131] in  M4    0.042 33.996
83    tin_data[108] in  M4    0.042 34.092
84    tin_data[132] in  M4    0.042 34.572
85    tin_data[236] in  M6    0.035 34.704
86    tin_data[133] in  M6    0.035 35.216
87    tin_data[364] in  M4    0.042 35.340
88    tin_data[134] in  M6    0.035 35.728
89    tin_data[492] in  M4    0.042 35.916
90    tin_data[135] in  M6    0.035 36.368
91    tin_data[109] in  M4    0.042 36.492
92    tin_data[136] in  M6    0.035 37.008
93    tin_data[237] in  M4    0.042 37.068
94    tin_data[137] in  M4    0.042 37.548
95    tin_data[365] in  M6    0.035 37.648
96    tin_data[138] in  M4    0.042 38.220
97    tin_data[493] in  M6    0.035 38.288
98    tin_data[139] in  M6    0.035 38.800
99    tin_data[110] in  M4    0.042 38.892
100   tin_data[140] in  M6    0.035 39.440
101   tin_data[238] in  M4    0.042 39.468
102   tin_data[141] in  M4    0.042 40.044
103   tin_data[366] in  M6    0.035 40.080
104   tin_data[494] in  M4    0.042 40.620
105   tin_data[142] in  M4    0.042 40.716
106   tin_data[111] in  M4    0.042 41.196
107   tin_data[143] in  M6    0.035 41.232
108   tin_data[239] in  M4    0.042 41.772
109   tin_data[144] in  M4    0.042 41.868
110   tin_data[367] in  M6    0.035 42.384
111   tin_data[145] in  M4    0.042 42.444
112   tin_data[495] in  M4    0.042 43.020
113   tin_data[146] in  M6    0.035 43.024
114   tin_data[112] in  M4    0.042 43.596
115   tin_data[147] in  M6    0.035 43.664
116   tin_data[240] in  M4    0.042 44.172
117   tin_data[148] in  M6    0.035 44.176
118   tin_data[368] in  M4    0.042 44.748
119   tin_data[149] in  M6    0.035 44.816
120   tin_data[496] in  M6    0.035 45.328
121   tin_data[150] in  M4    0.042 45.420
122   tin_data[113] in  M4    0.042 45.900
123   tin_data[151] in  M4    0.042 45.996
124   tin_data[241] in  M6    0.035 46.480
125   tin_data[369] in  M6    0.035 47.120
126   tin_data[256] in  M6    0.035 47.248
127   tin_data[497] in  M4    0.042 47.724
128   tin_data[257] in  M6    0.035 47.888
129   tin_data[114] in  M6    0.035 48.272
130   tin_data[258] in  M4    0.042 48.492
131   tin_data[242] in  M4    0.042 48.876
132   tin_data[259] in  M4    0.042 49.068
133   tin_data[370] in  M4    0.042 49.452
134   tin_data[260] in  M6    0.035 49.680
135   tin_data[498] in  M6    0.035 50.064
136   tin_data[261] in  M4    0.042 50.220
137   tin_data[115] in  M4    0.042 50.604
138   tin_data[262] in  M6    0.035 50.832
139   tin_data[243] in  M6    0.035 51.216
140   tin_data[263] in  M4    0.042 51.468
141   tin_data[371] in  M4    0.042 51.852
142   tin_data[264] in  M4    0.042 52.044
143   tin_data[499] in  M4    0.042 52.428
144   tin_data[265] in  M6    0.035 52.624
145   tin_data[116] in  M4    0.042 53.004
146   tin_data[266] in  M6    0.035 53.264
147   tin_data[244] in  M4    0.042 53.580
148   tin_data[267] in  M4    0.042 53.868
149   tin_data[372] in  M6    0.035 54.160
150   tin_data[268] in  M4    0.042 54.444
151   tin_data[500] in  M6    0.035 54.800
152   tin_data[269] in  M6    0.035 55.056
153   tin_data[117] in  M4    0.042 55.404
154   tin_data[270] in  M6    0.035 55.696
155   tin_data[245] in  M6    0.035 55.952
156   tin_data[271] in  M4    0.042 56.268
157   tin_data[373] in  M4    0.042 56.556
158   tin_data[272] in  M4    0.042 56.940
159   tin_data[501] in  M4    0.042 57.132
160   tin_data[273] in  M6    0.035 57.488
161   tin_data[118] in  M4    0.042 57.708
162   tin_data[274] in  M4    0.042 58.092
163   tin_data[246] in  M4    0.042 58.284
164   tin_data[275] in  M4    0.042 58.668
165   tin_data[374] in  M6    0.035 58.896
166   tin_data[276] in  M6    0.035 59.280
167   tin_data[502] in  M4    0.042 59.532
168   tin_data[277] in  M4    0.042 59.916
169   tin_data[119] in  M6    0.035 60.048
170   tin_data[278] in  M4    0.042 60.492
171   tin_data[247] in  M4    0.042 60.684
172   tin_data[279] in  M6    0.035 61.072
173   tin_data[375] in  M4    0.042 61.260
174   tin_data[503] in  M6    0.035 61.840
175   tin_data[384] in  M4    0.042 62.316
176   tin_data[120] in  M4    0.042 62.412
177   tin_data[385] in  M4    0.042 62.892
178   tin_data[248] in  M6    0.035 62.992
179   tin_data[386] in  M6    0.035 63.504
180   tin_data[376] in  M6    0.035 63.632
181   tin_data[387] in  M6    0.035 64.144
182   tin_data[504] in  M4    0.042 64.236
183   tin_data[388] in  M4    0.042 64.716
184   tin_data[121] in  M6    0.035 64.784
185   tin_data[389] in  M6    0.035 65.296
186   tin_data[249] in  M4    0.042 65.388
187   tin_data[390] in  M6    0.035 65.936
188   tin_data[377] in  M4    0.042 65.964
189   tin_data[391] in  M4    0.042 66.540
190   tin_data[505] in  M6    0.035 66.576
191   tin_data[392] in  M4    0.042 67.116
192   tin_data[122] in  M4    0.042 67.212
193   tin_data[393] in  M6    0.035 67.728
194   tin_data[250] in  M4    0.042 67.788
195   tin_data[394] in  M4    0.042 68.268
196   tin_data[378] in  M4    0.042 68.364
197   tin_data[506] in  M4    0.042 68.940
198   tin_data[395] in  M6    0.035 69.008
199   tin_data[123] in  M4    0.042 69.516
200   tin_data[396] in  M6    0.035 69.520
201   tin_data[251] in  M4    0.042 70.092
202   tin_data[397] in  M6    0.035 70.160
203   tin_data[379] in  M6    0.035 70.672
204   tin_data[398] in  M4    0.042 70.764
205   tin_data[507] in  M6    0.035 71.312
206   tin_data[399] in  M4    0.042 71.340
207   tin_data[124] in  M6    0.035 71.824
208   tin_data[400] in  M6    0.035 71.952
209   tin_data[252] in  M6    0.035 72.464
210   tin_data[401] in  M4    0.042 72.492
211   tin_data[380] in  M4    0.042 73.068
212   tin_data[402] in  M4    0.042 73.164
213   tin_data[508] in  M4    0.042 73.644
214   tin_data[403] in  M6    0.035 73.744
215   tin_data[125] in  M4    0.042 74.220
216   tin_data[404] in  M6    0.035 74.384
217   tin_data[253] in  M4    0.042 74.796
218   tin_data[405] in  M4    0.042 74.988
219   tin_data[381] in  M6    0.035 75.408
220   tin_data[406] in  M4    0.042 75.564
221   tin_data[509] in  M4    0.042 76.044
222   tin_data[407] in  M6    0.035 76.176
223   tin_data[126] in  M6    0.035 76.560
224   tin_data[254] in  M4    0.042 77.196
225   tin_data[382] in  M4    0.042 77.772
226   tin_data[510] in  M6    0.035 78.352
227   tin_data[127] in  M4    0.042 78.924
228   tin_data[255] in  M6    0.035 79.504
229   tin_data[383] in  M6    0.035 80.144
230   tin_data[511] in  M4    0.042 80.748
231   tin_data[24]  in  M6    0.035 93.328
232   tin_data[25]  in  M6    0.035 93.968
233   tin_data[26]  in  M4    0.042 94.572
234   tin_data[27]  in  M4    0.042 95.148
235   tin_data[28]  in  M6    0.035 95.760
236   tin_data[29]  in  M4    0.042 96.300
237   tin_data[30]  in  M4    0.042 96.972
238   tin_data[31]  in  M4    0.042 97.548
239   tin_data[32]  in  M4    0.042 98.124
240   tin_data[33]  in  M6    0.035 98.704
241   tin_data[34]  in  M6    0.035 99.344
242   tin_data[35]  in  M4    0.042 99.948
243   tin_data[36]  in  M4    0.042 100.524
244   tin_data[37]  in  M6    0.035 101.136
245   tin_data[38]  in  M6    0.035 101.776
246   tin_data[39]  in  M6    0.035 102.416
247   tin_data[40]  in  M4    0.042 103.020
248   tin_data[41]  in  M4    0.042 103.596
249   tin_data[42]  in  M6    0.035 104.208
250   tin_data[43]  in  M4    0.042 104.844
251   tin_data[44]  in  M6    0.035 105.360
252   tin_data[45]  in  M4    0.042 105.996
253   tin_data[46]  in  M4    0.042 106.572
254   tin_data[47]  in  M6    0.035 107.152
255   tin_data[152] in  M4    0.042 108.396
256   tin_data[153] in  M4    0.042 108.972
257   tin_data[154] in  M6    0.035 109.584
258   tin_data[155] in  M6    0.035 110.224
259   tin_data[156] in  M4    0.042 110.796
260   tin_data[157] in  M4    0.042 111.468
261   tin_data[158] in  M6    0.035 112.016
262   tin_data[159] in  M4    0.042 112.620
263   tin_data[160] in  M4    0.042 113.196
264   tin_data[161] in  M6    0.035 113.808
265   tin_data[162] in  M4    0.042 114.444
266   tin_data[163] in  M4    0.042 115.020
267   tin_data[164] in  M6    0.035 115.600
268   tin_data[165] in  M6    0.035 116.240
269   tin_data[166] in  M4    0.042 116.844
270   tin_data[167] in  M4    0.042 117.420
271   tin_data[168] in  M6    0.035 118.032
272   tin_data[169] in  M6    0.035 118.672
273   tin_data[170] in  M4    0.042 119.244
274   tin_data[171] in  M6    0.035 119.824
275   tin_data[172] in  M6    0.035 120.464
276   tin_data[173] in  M4    0.042 121.068
277   tin_data[174] in  M4    0.042 121.644
278   tin_data[175] in  M6    0.035 122.256
279   tin_data[280] in  M4    0.042 123.468
280   tin_data[281] in  M6    0.035 124.048
281   tin_data[282] in  M6    0.035 124.688
282   tin_data[283] in  M4    0.042 125.292
283   tin_data[284] in  M4    0.042 125.868
284   tin_data[285] in  M6    0.035 126.480
285   tin_data[286] in  M4    0.042 127.020
286   tin_data[287] in  M4    0.042 127.692
287   tin_data[288] in  M6    0.035 128.272
288   tin_data[289] in  M6    0.035 128.912
289   tin_data[290] in  M4    0.042 129.516
290   tin_data[291] in  M4    0.042 130.092
291   tin_data[292] in  M6    0.035 130.704
292   tin_data[293] in  M4    0.042 131.244
293   tin_data[294] in  M4    0.042 131.916
294   tin_data[295] in  M4    0.042 132.492
295   tin_data[296] in  M6    0.035 133.136
296   tin_data[297] in  M6    0.035 133.648
297   tin_data[298] in  M6    0.035 134.288
298   tin_data[299] in  M4    0.042 134.892
299   tin_data[300] in  M4    0.042 135.468
300   tin_data[301] in  M4    0.042 136.140
301   tin_data[302] in  M6    0.035 136.720
302   tin_data[303] in  M6    0.035 137.360
303   tin_data[408] in  M4    0.042 138.540
304   tin_data[409] in  M6    0.035 139.152
305   tin_data[410] in  M4    0.042 139.692
306   tin_data[411] in  M4    0.042 140.364
307   tin_data[412] in  M4    0.042 140.940
308   tin_data[413] in  M4    0.042 141.516
309   tin_data[414] in  M6    0.035 142.096
310   tin_data[415] in  M6    0.035 142.736
311   tin_data[416] in  M4    0.042 143.340
312   tin_data[417] in  M4    0.042 143.916
313   tin_data[418] in  M6    0.035 144.528
314   tin_data[419] in  M6    0.035 145.168
315   tin_data[420] in  M4    0.042 145.740
316   tin_data[421] in  M4    0.042 146.412
317   tin_data[422] in  M4    0.042 146.988
318   tin_data[423] in  M6    0.035 147.600
319   tin_data[424] in  M4    0.042 148.140
320   tin_data[425] in  M6    0.035 148.752
321   tin_data[426] in  M4    0.042 149.388
322   tin_data[427] in  M4    0.042 149.964
323   tin_data[428] in  M6    0.035 150.544
324   tin_data[429] in  M6    0.035 151.184
325   tin_data[430] in  M4    0.042 151.788
326   tin_data[431] in  M4    0.042 152.364
327   tin_data[48]  in  M4    0.042 169.548
328   tin_data[49]  in  M6    0.035 170.128
329   tin_data[50]  in  M6    0.035 170.768
330   tin_data[51]  in  M4    0.042 171.372
331   tin_data[52]  in  M4    0.042 171.948
332   tin_data[53]  in  M6    0.035 172.560
333   tin_data[54]  in  M6    0.035 173.200
334   tin_data[55]  in  M4    0.042 173.772
335   tin_data[56]  in  M6    0.035 174.352
336   tin_data[57]  in  M6    0.035 174.992
337   tin_data[58]  in  M4    0.042 175.596
338   tin_data[59]  in  M4    0.042 176.172
339   tin_data[60]  in  M6    0.035 176.784
340   tin_data[61]  in  M4    0.042 177.420
341   tin_data[62]  in  M4    0.042 177.996
342   tin_data[63]  in  M6    0.035 178.576
343   tin_data[64]  in  M6    0.035 179.216
344   tin_data[65]  in  M4    0.042 179.820
345   tin_data[66]  in  M4    0.042 180.396
346   tin_data[67]  in  M6    0.035 181.008
347   tin_data[68]  in  M4    0.042 181.548
348   tin_data[69]  in  M4    0.042 182.220
349   tin_data[70]  in  M6    0.035 182.800
350   tin_data[71]  in  M6    0.035 183.440
351   tin_data[176] in  M4    0.042 184.620
352   tin_data[177] in  M6    0.035 185.232
353   tin_data[178] in  M4    0.042 185.772
354   tin_data[179] in  M4    0.042 186.444
355   tin_data[180] in  M4    0.042 187.020
356   tin_data[181] in  M6    0.035 187.664
357   tin_data[182] in  M6    0.035 188.176
358   tin_data[183] in  M6    0.035 188.816
359   tin_data[184] in  M6    0.035 189.456
360   tin_data[185] in  M4    0.042 189.996
361   tin_data[186] in  M4    0.042 190.668
362   tin_data[187] in  M6    0.035 191.248
363   tin_data[188] in  M6    0.035 191.888
364   tin_data[189] in  M4    0.042 192.492
365   tin_data[190] in  M4    0.042 193.068
366   tin_data[191] in  M6    0.035 193.680
367   tin_data[192] in  M4    0.042 194.220
368   tin_data[193] in  M4    0.042 194.892
369   tin_data[194] in  M4    0.042 195.468
370   tin_data[195] in  M4    0.042 196.044
371   tin_data[196] in  M6    0.035 196.624
372   tin_data[197] in  M6    0.035 197.264
373   tin_data[198] in  M4    0.042 197.868
374   tin_data[199] in  M4    0.042 198.444
375   tin_data[304] in  M6    0.035 199.696
376   tin_data[305] in  M6    0.035 200.336
377   tin_data[306] in  M4    0.042 200.940
378   tin_data[307] in  M4    0.042 201.516
379   tin_data[308] in  M6    0.035 202.128
380   tin_data[309] in  M4    0.042 202.668
381   tin_data[310] in  M6    0.035 203.280
382   tin_data[311] in  M4    0.042 203.916
383   tin_data[312] in  M4    0.042 204.492
384   tin_data[313] in  M6    0.035 205.072
385   tin_data[314] in  M6    0.035 205.712
386   tin_data[315] in  M4    0.042 206.316
387   tin_data[316] in  M4    0.042 206.892
388   tin_data[317] in  M6    0.035 207.504
389   tin_data[318] in  M6    0.035 208.144
390   tin_data[319] in  M4    0.042 208.716
391   tin_data[320] in  M4    0.042 209.388
392   tin_data[321] in  M6    0.035 209.936
393   tin_data[322] in  M4    0.042 210.540
394   tin_data[323] in  M4    0.042 211.116
395   tin_data[324] in  M6    0.035 211.728
396   tin_data[325] in  M4    0.042 212.364
397   tin_data[326] in  M4    0.042 212.940
398   tin_data[327] in  M6    0.035 213.520
399   tin_data[432] in  M4    0.042 214.764
400   tin_data[433] in  M4    0.042 215.340
401   tin_data[434] in  M6    0.035 215.952
402   tin_data[435] in  M6    0.035 216.592
403   tin_data[436] in  M4    0.042 217.164
404   tin_data[437] in  M6    0.035 217.744
405   tin_data[438] in  M6    0.035 218.384
406   tin_data[439] in  M4    0.042 218.988
407   tin_data[440] in  M4    0.042 219.564
408   tin_data[441] in  M6    0.035 220.176
409   tin_data[442] in  M4    0.042 220.716
410   tin_data[443] in  M4    0.042 221.388
411   tin_data[444] in  M4    0.042 221.964
412   tin_data[445] in  M6    0.035 222.608
413   tin_data[446] in  M4    0.042 223.212
414   tin_data[447] in  M4    0.042 223.788
415   tin_data[448] in  M6    0.035 224.400
416   tin_data[449] in  M4    0.042 224.940
417   tin_data[450] in  M4    0.042 225.612
418   tin_data[451] in  M6    0.035 226.192
419   tin_data[452] in  M6    0.035 226.832
420   tin_data[453] in  M4    0.042 227.436
421   tin_data[454] in  M4    0.042 228.012
422   tin_data[455] in  M6    0.035 228.624
423   tin_data[72]  in  M6    0.035 245.776
424   tin_data[73]  in  M6    0.035 246.416
425   tin_data[74]  in  M4    0.042 247.020
426   tin_data[75]  in  M4    0.042 247.596
427   tin_data[76]  in  M6    0.035 248.208
428   tin_data[77]  in  M4    0.042 248.748
429   tin_data[78]  in  M4    0.042 249.420
430   tin_data[79]  in  M4    0.042 249.996
431   tin_data[80]  in  M4    0.042 250.572
432   tin_data[81]  in  M6    0.035 251.152
433   tin_data[82]  in  M6    0.035 251.792
434   tin_data[83]  in  M4    0.042 252.396
435   tin_data[84]  in  M4    0.042 252.972
436   tin_data[85]  in  M6    0.035 253.584
437   tin_data[86]  in  M6    0.035 254.224
438   tin_data[87]  in  M6    0.035 254.864
439   tin_data[88]  in  M4    0.042 255.468
440   tin_data[89]  in  M4    0.042 256.044
441   tin_data[90]  in  M6    0.035 256.656
442   tin_data[91]  in  M4    0.042 257.196
443   tin_data[92]  in  M6    0.035 257.808
444   tin_data[93]  in  M4    0.042 258.444
445   tin_data[94]  in  M4    0.042 259.020
446   tin_data[95]  in  M6    0.035 259.600
447   tin_data[200] in  M4    0.042 260.844
448   tin_data[201] in  M4    0.042 261.420
449   tin_data[202] in  M6    0.035 262.032
450   tin_data[203] in  M6    0.035 262.672
451   tin_data[204] in  M4    0.042 263.244
452   tin_data[205] in  M4    0.042 263.916
453   tin_data[206] in  M6    0.035 264.464
454   tin_data[207] in  M4    0.042 265.068
455   tin_data[208] in  M4    0.042 265.644
456   tin_data[209] in  M6    0.035 266.256
457   tin_data[210] in  M4    0.042 266.892
458   tin_data[211] in  M4    0.042 267.468
459   tin_data[212] in  M6    0.035 268.048
460   tin_data[213] in  M6    0.035 268.688
461   tin_data[214] in  M4    0.042 269.292
462   tin_data[215] in  M4    0.042 269.868
463   tin_data[216] in  M6    0.035 270.480
464   tin_data[217] in  M6    0.035 271.120
465   tin_data[218] in  M4    0.042 271.692
466   tin_data[219] in  M6    0.035 272.272
467   tin_data[220] in  M6    0.035 272.912
468   tin_data[221] in  M4    0.042 273.516
469   tin_data[222] in  M4    0.042 274.092
470   tin_data[223] in  M6    0.035 274.704
471   tin_data[328] in  M4    0.042 275.916
472   tin_data[329] in  M6    0.035 276.496
473   tin_data[330] in  M6    0.035 277.136
474   tin_data[331] in  M4    0.042 277.740
475   tin_data[332] in  M4    0.042 278.316
476   tin_data[333] in  M6    0.035 278.928
477   tin_data[334] in  M4    0.042 279.468
478   tin_data[335] in  M4    0.042 280.140
479   tin_data[336] in  M6    0.035 280.720
480   tin_data[337] in  M6    0.035 281.360
481   tin_data[338] in  M4    0.042 281.964
482   tin_data[339] in  M4    0.042 282.540
483   tin_data[340] in  M6    0.035 283.152
484   tin_data[341] in  M4    0.042 283.692
485   tin_data[342] in  M4    0.042 284.364
486   tin_data[343] in  M4    0.042 284.940
487   tin_data[344] in  M6    0.035 285.584
488   tin_data[345] in  M6    0.035 286.096
489   tin_data[346] in  M6    0.035 286.736
490   tin_data[347] in  M4    0.042 287.340
491   tin_data[348] in  M4    0.042 287.916
492   tin_data[349] in  M4    0.042 288.588
493   tin_data[350] in  M6    0.035 289.168
494   tin_data[351] in  M6    0.035 289.808
495   tin_data[456] in  M4    0.042 290.988
496   tin_data[457] in  M6    0.035 291.600
497   tin_data[458] in  M4    0.042 292.140
498   tin_data[459] in  M4    0.042 292.812
499   tin_data[460] in  M4    0.042 293.388
500   tin_data[461] in  M4    0.042 293.964
501   tin_data[462] in  M6    0.035 294.544
502   tin_data[463] in  M6    0.035 295.184
503   tin_data[464] in  M4    0.042 295.788
504   tin_data[465] in  M4    0.042 296.364
505   tin_data[466] in  M6    0.035 296.976
506   tin_data[467] in  M6    0.035 297.616
507   tin_data[468] in  M4    0.042 298.188
508   tin_data[469] in  M4    0.042 298.860
509   tin_data[470] in  M4    0.042 299.436
510   tin_data[471] in  M6    0.035 300.048
511   tin_data[472] in  M4    0.042 300.588
512   tin_data[473] in  M6    0.035 301.200
513   tin_data[474] in  M4    0.042 301.836
514   tin_data[475] in  M4    0.042 302.412
515   tin_data[476] in  M6    0.035 302.992
516   tin_data[477] in  M6    0.035 303.632
517   tin_data[478] in  M4    0.042 304.236
518   tin_data[479] in  M4    0.042 304.812
===== ============= === ===== ===== =======

South side
==========

The pins of the south side are listed in the table below,
in their order along it.

===== ============= === ===== ====== =====
Order Pin           Dir Layer x, um  y, um
===== ============= === ===== ====== =====
1     core_clk      in  M5    2.412  0.042
2     core_rst_n    in  M7    3.152  0.035
3     scan_en       in  M5    3.948  0.042
4     scan_in[0]    in  M7    4.752  0.035
5     scan_in[1]    in  M5    5.484  0.042
6     scan_in[2]    in  M7    6.288  0.035
7     scan_in[3]    in  M5    7.068  0.042
8     scan_in[4]    in  M7    7.824  0.035
9     scan_in[5]    in  M5    8.604  0.042
10    scan_in[6]    in  M7    9.424  0.035
11    scan_in[7]    in  M5    10.188 0.042
12    scan_in[8]    in  M7    10.960 0.035
13    scan_in[9]    in  M5    11.724 0.042
14    scan_in[10]   in  M7    12.496 0.035
15    scan_in[11]   in  M5    13.308 0.042
16    scan_in[12]   in  M7    14.096 0.035
17    scan_in[13]   in  M5    14.844 0.042
18    scan_in[14]   in  M7    15.632 0.035
19    scan_in[15]   in  M5    16.428 0.042
20    scan_out[0]   out M7    17.168 0.035
21    scan_out[1]   out M5    17.964 0.042
22    scan_out[2]   out M7    18.768 0.035
23    scan_out[3]   out M5    19.548 0.042
24    scan_out[4]   out M7    20.304 0.035
25    scan_out[5]   out M5    21.084 0.042
26    scan_out[6]   out M7    21.840 0.035
27    scan_out[7]   out M5    22.668 0.042
28    scan_out[8]   out M7    23.440 0.035
29    scan_out[9]   out M5    24.204 0.042
30    scan_out[10]  out M7    24.976 0.035
31    scan_out[11]  out M5    25.740 0.042
32    scan_out[12]  out M7    26.512 0.035
33    scan_out[13]  out M5    27.324 0.042
34    scan_out[14]  out M7    28.112 0.035
35    scan_out[15]  out M5    28.860 0.042
36    reg_req       in  M7    29.648 0.035
37    reg_write     in  M5    30.444 0.042
38    reg_addr[0]   in  M7    31.248 0.035
39    reg_addr[1]   in  M5    31.980 0.042
40    reg_addr[2]   in  M7    32.784 0.035
41    reg_addr[3]   in  M5    33.564 0.042
42    reg_addr[4]   in  M7    34.320 0.035
43    reg_addr[5]   in  M5    35.100 0.042
44    reg_addr[6]   in  M7    35.920 0.035
45    reg_addr[7]   in  M5    36.684 0.042
46    reg_addr[8]   in  M7    37.456 0.035
47    reg_addr[9]   in  M5    38.220 0.042
48    reg_addr[10]  in  M7    38.992 0.035
49    reg_addr[11]  in  M5    39.804 0.042
50    reg_addr[12]  in  M7    40.592 0.035
51    reg_addr[13]  in  M5    41.340 0.042
52    reg_addr[14]  in  M7    42.128 0.035
53    reg_addr[15]  in  M5    42.924 0.042
54    reg_wdata[0]  in  M7    43.664 0.035
55    reg_wdata[1]  in  M5    44.460 0.042
56    reg_wdata[2]  in  M7    45.264 0.035
57    reg_wdata[3]  in  M5    46.044 0.042
58    reg_wdata[4]  in  M7    46.800 0.035
59    reg_wdata[5]  in  M5    47.580 0.042
60    reg_wdata[6]  in  M7    48.336 0.035
61    reg_wdata[7]  in  M5    49.116 0.042
62    reg_wdata[8]  in  M7    49.936 0.035
63    reg_wdata[9]  in  M5    50.700 0.042
64    reg_wdata[10] in  M7    51.472 0.035
65    reg_wdata[11] in  M5    52.236 0.042
66    reg_wdata[12] in  M7    53.008 0.035
67    reg_wdata[13] in  M5    53.820 0.042
68    reg_wdata[14] in  M7    54.608 0.035
69    reg_wdata[15] in  M5    55.356 0.042
70    reg_wdata[16] in  M7    56.144 0.035
71    reg_wdata[17] in  M5    56.940 0.042
72    reg_wdata[18] in  M7    57.680 0.035
73    reg_wdata[19] in  M5    58.476 0.042
74    reg_wdata[20] in  M7    59.280 0.035
75    reg_wdata[21] in  M5    60.060 0.042
76    reg_wdata[22] in  M7    60.816 0.035
77    reg_wdata[23] in  M5    61.596 0.042
78    reg_wdata[24] in  M7    62.352 0.035
79    reg_wdata[25] in  M5    63.180 0.042
80    reg_wdata[26] in  M7    63.952 0.035
81    reg_wdata[27] in  M5    64.716 0.042
82    reg_wdata[28] in  M7    65.488 0.035
83    reg_wdata[29] in  M5    66.300 0.042
84    reg_wdata[30] in  M7    67.088 0.035
85    reg_wdata[31] in  M5    67.836 0.042
86    reg_ack       out M7    68.624 0.035
87    reg_rdata[0]  out M5    69.372 0.042
88    reg_rdata[1]  out M7    70.160 0.035
89    reg_rdata[2]  out M5    70.956 0.042
90    reg_rdata[3]  out M7    71.760 0.035
91    reg_rdata[4]  out M5    72.492 0.042
92    reg_rdata[5]  out M7    73.296 0.035
93    reg_rdata[6]  out M5    74.076 0.042
94    reg_rdata[7]  out M7    74.832 0.035
95    reg_rdata[8]  out M5    75.612 0.042
96    reg_rdata[9]  out M7    76.432 0.035
97    reg_rdata[10] out M5    77.196 0.042
98    reg_rdata[11] out M7    77.968 0.035
99    reg_rdata[12] out M5    78.732 0.042
100   reg_rdata[13] out M7    79.504 0.035
101   reg_rdata[14] out M5    80.316 0.042
102   reg_rdata[15] out M7    81.104 0.035
103   reg_rdata[16] out M5    81.852 0.042
104   reg_rdata[17] out M7    82.640 0.035
105   reg_rdata[18] out M5    83.436 0.042
106   reg_rdata[19] out M7    84.176 0.035
107   reg_rdata[20] out M5    84.972 0.042
108   reg_rdata[21] out M7    85.776 0.035
109   reg_rdata[22] out M5    86.556 0.042
110   reg_rdata[23] out M7    87.312 0.035
111   reg_rdata[24] out M5    88.092 0.042
112   reg_rdata[25] out M7    88.848 0.035
113   reg_rdata[26] out M5    89.676 0.042
114   reg_rdata[27] out M7    90.448 0.035
115   reg_rdata[28] out M5    91.212 0.042
116   reg_rdata[29] out M7    91.984 0.035
117   reg_rdata[30] out M5    92.748 0.042
118   reg_rdata[31] out M7    93.520 0.035
119   cfg_rst_n     in  M5    94.332 0.042
120   cfg_clk       in  M7    95.120 0.035
===== ============= === ===== ====== =====

Notch west side
===============

The pins of the notch west side are listed in the table below,
in their order along it.

===== ============ === ===== ====== =======
Order Pin          Dir Layer x, um  y, um
===== ============ === ===== ====== =======
1     lout_valid   out M4    98.536 207.900
2     lout_ready   in  M6    98.536 215.312
3     lout_keep[0] out M4    98.536 222.636
4     lout_keep[1] out M6    98.536 230.032
5     lout_keep[2] out M4    98.536 237.420
6     lout_keep[3] out M6    98.536 244.752
7     lout_cell[0] out M4    98.536 252.156
8     lout_cell[1] out M6    98.536 259.536
9     lout_cell[2] out M4    98.536 266.892
10    lout_cell[3] out M6    98.536 274.256
11    lout_cell[4] out M4    98.536 281.628
12    lout_cell[5] out M6    98.536 288.976
13    lout_cell[6] out M4    98.536 296.364
14    lout_cell[7] out M6    98.536 303.760
===== ============ === ===== ====== =======

Notch south side
================

The pins of the notch south side are listed in the table below,
in their order along it.

===== ============== === ===== ======= =======
Order Pin            Dir Layer x, um   y, um
===== ============== === ===== ======= =======
1     lout_data[0]   out M5    101.004 202.030
2     lout_data[1]   out M7    101.456 202.030
3     lout_data[2]   out M5    101.964 202.030
4     lout_data[3]   out M7    102.480 202.030
5     lout_data[4]   out M5    102.924 202.030
6     lout_data[5]   out M7    103.440 202.030
7     lout_data[6]   out M5    103.932 202.030
8     lout_data[7]   out M7    104.400 202.030
9     lout_data[8]   out M5    104.892 202.030
10    lout_data[9]   out M7    105.424 202.030
11    lout_data[10]  out M5    105.900 202.030
12    lout_data[11]  out M7    106.384 202.030
13    lout_data[12]  out M5    106.860 202.030
14    lout_data[13]  out M7    107.344 202.030
15    lout_data[14]  out M5    107.868 202.030
16    lout_data[15]  out M7    108.368 202.030
17    lout_data[16]  out M5    108.828 202.030
18    lout_data[17]  out M7    109.328 202.030
19    lout_data[18]  out M5    109.836 202.030
20    lout_data[19]  out M7    110.288 202.030
21    lout_data[20]  out M5    110.796 202.030
22    lout_data[21]  out M7    111.312 202.030
23    lout_data[22]  out M5    111.804 202.030
24    lout_data[23]  out M7    112.272 202.030
25    lout_data[24]  out M5    112.764 202.030
26    lout_data[25]  out M7    113.232 202.030
27    lout_data[26]  out M5    113.772 202.030
28    lout_data[27]  out M7    114.256 202.030
29    lout_data[28]  out M5    114.732 202.030
30    lout_data[29]  out M7    115.216 202.030
31    lout_data[30]  out M5    115.740 202.030
32    lout_data[31]  out M7    116.240 202.030
33    lout_data[32]  out M5    116.700 202.030
34    lout_data[33]  out M7    117.200 202.030
35    lout_data[34]  out M5    117.660 202.030
36    lout_data[35]  out M7    118.160 202.030
37    lout_data[36]  out M5    118.668 202.030
38    lout_data[37]  out M7    119.184 202.030
39    lout_data[38]  out M5    119.628 202.030
40    lout_data[39]  out M7    120.144 202.030
41    lout_data[40]  out M5    120.636 202.030
42    lout_data[41]  out M7    121.104 202.030
43    lout_data[42]  out M5    121.596 202.030
44    lout_data[43]  out M7    122.128 202.030
45    lout_data[44]  out M5    122.604 202.030
46    lout_data[45]  out M7    123.088 202.030
47    lout_data[46]  out M5    123.564 202.030
48    lout_data[47]  out M7    124.048 202.030
49    lout_data[48]  out M5    124.572 202.030
50    lout_data[49]  out M7    125.072 202.030
51    lout_data[50]  out M5    125.532 202.030
52    lout_data[51]  out M7    126.032 202.030
53    lout_data[52]  out M5    126.540 202.030
54    lout_data[53]  out M7    126.992 202.030
55    lout_data[54]  out M5    127.500 202.030
56    lout_data[55]  out M7    128.016 202.030
57    lout_data[56]  out M5    128.508 202.030
58    lout_data[57]  out M7    128.976 202.030
59    lout_data[58]  out M5    129.468 202.030
60    lout_data[59]  out M7    129.936 202.030
61    lout_data[60]  out M5    130.476 202.030
62    lout_data[61]  out M7    130.960 202.030
63    lout_data[62]  out M5    131.436 202.030
64    lout_data[63]  out M7    131.920 202.030
65    lout_data[64]  out M5    132.396 202.030
66    lout_data[65]  out M7    132.880 202.030
67    lout_data[66]  out M5    133.404 202.030
68    lout_data[67]  out M7    133.904 202.030
69    lout_data[68]  out M5    134.364 202.030
70    lout_data[69]  out M7    134.864 202.030
71    lout_data[70]  out M5    135.372 202.030
72    lout_data[71]  out M7    135.888 202.030
73    lout_data[72]  out M5    136.332 202.030
74    lout_data[73]  out M7    136.848 202.030
75    lout_data[74]  out M5    137.340 202.030
76    lout_data[75]  out M7    137.808 202.030
77    lout_data[76]  out M5    138.300 202.030
78    lout_data[77]  out M7    138.832 202.030
79    lout_data[78]  out M5    139.308 202.030
80    lout_data[79]  out M7    139.792 202.030
81    lout_data[80]  out M5    140.268 202.030
82    lout_data[81]  out M7    140.752 202.030
83    lout_data[82]  out M5    141.276 202.030
84    lout_data[83]  out M7    141.776 202.030
85    lout_data[84]  out M5    142.236 202.030
86    lout_data[85]  out M7    142.736 202.030
87    lout_data[86]  out M5    143.244 202.030
88    lout_data[87]  out M7    143.696 202.030
89    lout_data[88]  out M5    144.204 202.030
90    lout_data[89]  out M7    144.720 202.030
91    lout_data[90]  out M5    145.212 202.030
92    lout_data[91]  out M7    145.680 202.030
93    lout_data[92]  out M5    146.172 202.030
94    lout_data[93]  out M7    146.640 202.030
95    lout_data[94]  out M5    147.180 202.030
96    lout_data[95]  out M7    147.664 202.030
97    lout_data[96]  out M5    148.140 202.030
98    lout_data[97]  out M7    148.624 202.030
99    lout_data[98]  out M5    149.100 202.030
100   lout_data[99]  out M7    149.584 202.030
101   lout_data[100] out M5    150.108 202.030
102   lout_data[101] out M7    150.608 202.030
103   lout_data[102] out M5    151.068 202.030
104   lout_data[103] out M7    151.568 202.030
105   lout_data[104] out M5    152.076 202.030
106   lout_data[105] out M7    152.528 202.030
107   lout_data[106] out M5    153.036 202.030
108   lout_data[107] out M7    153.552 202.030
109   lout_data[108] out M5    154.044 202.030
110   lout_data[109] out M7    154.512 202.030
111   lout_data[110] out M5    155.004 202.030
112   lout_data[111] out M7    155.536 202.030
113   lout_data[112] out M5    156.012 202.030
114   lout_data[113] out M7    156.496 202.030
115   lout_data[114] out M5    156.972 202.030
116   lout_data[115] out M7    157.456 202.030
117   lout_data[116] out M5    157.980 202.030
118   lout_data[117] out M7    158.480 202.030
119   lout_data[118] out M5    158.940 202.030
120   lout_data[119] out M7    159.440 202.030
121   lout_data[120] out M5    159.948 202.030
122   lout_data[121] out M7    160.400 202.030
123   lout_data[122] out M5    160.908 202.030
124   lout_data[123] out M7    161.424 202.030
125   lout_data[124] out M5    161.916 202.030
126   lout_data[125] out M7    162.384 202.030
127   lout_data[126] out M5    162.876 202.030
128   lout_data[127] out M7    163.344 202.030
129   lout_data[128] out M5    163.836 202.030
130   lout_data[129] out M7    164.368 202.030
131   lout_data[130] out M5    164.844 202.030
132   lout_data[131] out M7    165.328 202.030
133   lout_data[132] out M5    165.804 202.030
134   lout_data[133] out M7    166.288 202.030
135   lout_data[134] out M5    166.812 202.030
136   lout_data[135] out M7    167.312 202.030
137   lout_data[136] out M5    167.772 202.030
138   lout_data[137] out M7    168.272 202.030
139   lout_data[138] out M5    168.780 202.030
140   lout_data[139] out M7    169.232 202.030
141   lout_data[140] out M5    169.740 202.030
142   lout_data[141] out M7    170.256 202.030
143   lout_data[142] out M5    170.748 202.030
144   lout_data[143] out M7    171.216 202.030
145   lout_data[144] out M5    171.708 202.030
146   lout_data[145] out M7    172.240 202.030
147   lout_data[146] out M5    172.716 202.030
148   lout_data[147] out M7    173.200 202.030
149   lout_data[148] out M5    173.676 202.030
150   lout_data[149] out M7    174.160 202.030
151   lout_data[150] out M5    174.684 202.030
152   lout_data[151] out M7    175.184 202.030
153   lout_data[152] out M5    175.644 202.030
154   lout_data[153] out M7    176.144 202.030
155   lout_data[154] out M5    176.652 202.030
156   lout_data[155] out M7    177.104 202.030
157   lout_data[156] out M5    177.612 202.030
158   lout_data[157] out M7    178.128 202.030
159   lout_data[158] out M5    178.572 202.030
160   lout_data[159] out M7    179.088 202.030
161   lout_data[160] out M5    179.580 202.030
162   lout_data[161] out M7    180.048 202.030
163   lout_data[162] out M5    180.540 202.030
164   lout_data[163] out M7    181.072 202.030
165   lout_data[164] out M5    181.548 202.030
166   lout_data[165] out M7    182.032 202.030
167   lout_data[166] out M5    182.508 202.030
168   lout_data[167] out M7    182.992 202.030
169   lout_data[168] out M5    183.516 202.030
170   lout_data[169] out M7    184.016 202.030
171   lout_data[170] out M5    184.476 202.030
172   lout_data[171] out M7    184.976 202.030
173   lout_data[172] out M5    185.484 202.030
174   lout_data[173] out M7    185.936 202.030
175   lout_data[174] out M5    186.444 202.030
176   lout_data[175] out M7    186.960 202.030
177   lout_data[176] out M5    187.452 202.030
178   lout_data[177] out M7    187.920 202.030
179   lout_data[178] out M5    188.412 202.030
180   lout_data[179] out M7    188.880 202.030
181   lout_data[180] out M5    189.420 202.030
182   lout_data[181] out M7    189.904 202.030
183   lout_data[182] out M5    190.380 202.030
184   lout_data[183] out M7    190.864 202.030
185   lout_data[184] out M5    191.388 202.030
186   lout_data[185] out M7    191.888 202.030
187   lout_data[186] out M5    192.348 202.030
188   lout_data[187] out M7    192.848 202.030
189   lout_data[188] out M5    193.308 202.030
190   lout_data[189] out M7    193.808 202.030
191   lout_data[190] out M5    194.316 202.030
192   lout_data[191] out M7    194.832 202.030
193   lout_data[192] out M5    195.276 202.030
194   lout_data[193] out M7    195.792 202.030
195   lout_data[194] out M5    196.284 202.030
196   lout_data[195] out M7    196.752 202.030
197   lout_data[196] out M5    197.244 202.030
198   lout_data[197] out M7    197.776 202.030
199   lout_data[198] out M5    198.252 202.030
200   lout_data[199] out M7    198.736 202.030
201   lout_data[200] out M5    199.212 202.030
202   lout_data[201] out M7    199.696 202.030
203   lout_data[202] out M5    200.220 202.030
204   lout_data[203] out M7    200.720 202.030
205   lout_data[204] out M5    201.180 202.030
206   lout_data[205] out M7    201.680 202.030
207   lout_data[206] out M5    202.188 202.030
208   lout_data[207] out M7    202.640 202.030
209   lout_data[208] out M5    203.148 202.030
210   lout_data[209] out M7    203.664 202.030
211   lout_data[210] out M5    204.156 202.030
212   lout_data[211] out M7    204.624 202.030
213   lout_data[212] out M5    205.116 202.030
214   lout_data[213] out M7    205.584 202.030
215   lout_data[214] out M5    206.124 202.030
216   lout_data[215] out M7    206.608 202.030
217   lout_data[216] out M5    207.084 202.030
218   lout_data[217] out M7    207.568 202.030
219   lout_data[218] out M5    208.044 202.030
220   lout_data[219] out M7    208.528 202.030
221   lout_data[220] out M5    209.052 202.030
222   lout_data[221] out M7    209.552 202.030
223   lout_data[222] out M5    210.012 202.030
224   lout_data[223] out M7    210.512 202.030
225   lout_data[224] out M5    211.020 202.030
226   lout_data[225] out M7    211.536 202.030
227   lout_data[226] out M5    211.980 202.030
228   lout_data[227] out M7    212.496 202.030
229   lout_data[228] out M5    212.988 202.030
230   lout_data[229] out M7    213.456 202.030
231   lout_data[230] out M5    213.948 202.030
232   lout_data[231] out M7    214.480 202.030
233   lout_data[232] out M5    214.956 202.030
234   lout_data[233] out M7    215.440 202.030
235   lout_data[234] out M5    215.916 202.030
236   lout_data[235] out M7    216.400 202.030
237   lout_data[236] out M5    216.924 202.030
238   lout_data[237] out M7    217.424 202.030
239   lout_data[238] out M5    217.884 202.030
240   lout_data[239] out M7    218.384 202.030
241   lout_data[240] out M5    218.892 202.030
242   lout_data[241] out M7    219.344 202.030
243   lout_data[242] out M5    219.852 202.030
244   lout_data[243] out M7    220.368 202.030
245   lout_data[244] out M5    220.860 202.030
246   lout_data[245] out M7    221.328 202.030
247   lout_data[246] out M5    221.820 202.030
248   lout_data[247] out M7    222.288 202.030
249   lout_data[248] out M5    222.780 202.030
250   lout_data[249] out M7    223.312 202.030
251   lout_data[250] out M5    223.788 202.030
252   lout_data[251] out M7    224.272 202.030
253   lout_data[252] out M5    224.748 202.030
254   lout_data[253] out M7    225.232 202.030
255   lout_data[254] out M5    225.756 202.030
256   lout_data[255] out M7    226.256 202.030
257   lout_data[256] out M5    226.716 202.030
258   lout_data[257] out M7    227.216 202.030
259   lout_data[258] out M5    227.724 202.030
260   lout_data[259] out M7    228.176 202.030
261   lout_data[260] out M5    228.684 202.030
262   lout_data[261] out M7    229.200 202.030
263   lout_data[262] out M5    229.692 202.030
264   lout_data[263] out M7    230.160 202.030
265   lout_data[264] out M5    230.652 202.030
266   lout_data[265] out M7    231.184 202.030
267   lout_data[266] out M5    231.660 202.030
268   lout_data[267] out M7    232.144 202.030
269   lout_data[268] out M5    232.620 202.030
270   lout_data[269] out M7    233.104 202.030
271   lout_data[270] out M5    233.628 202.030
272   lout_data[271] out M7    234.128 202.030
273   lout_data[272] out M5    234.588 202.030
274   lout_data[273] out M7    235.088 202.030
275   lout_data[274] out M5    235.596 202.030
276   lout_data[275] out M7    236.048 202.030
277   lout_data[276] out M5    236.556 202.030
278   lout_data[277] out M7    237.072 202.030
279   lout_data[278] out M5    237.564 202.030
280   lout_data[279] out M7    238.032 202.030
281   lout_data[280] out M5    238.524 202.030
282   lout_data[281] out M7    238.992 202.030
283   lout_data[282] out M5    239.484 202.030
284   lout_data[283] out M7    240.016 202.030
285   lout_data[284] out M5    240.492 202.030
286   lout_data[285] out M7    240.976 202.030
287   lout_data[286] out M5    241.452 202.030
288   lout_data[287] out M7    241.936 202.030
289   lout_data[288] out M5    242.460 202.030
290   lout_data[289] out M7    242.960 202.030
291   lout_data[290] out M5    243.420 202.030
292   lout_data[291] out M7    243.920 202.030
293   lout_data[292] out M5    244.428 202.030
294   lout_data[293] out M7    244.880 202.030
295   lout_data[294] out M5    245.388 202.030
296   lout_data[295] out M7    245.904 202.030
297   lout_data[296] out M5    246.396 202.030
298   lout_data[297] out M7    246.864 202.030
299   lout_data[298] out M5    247.356 202.030
300   lout_data[299] out M7    247.888 202.030
301   lout_data[300] out M5    248.364 202.030
302   lout_data[301] out M7    248.848 202.030
303   lout_data[302] out M5    249.324 202.030
304   lout_data[303] out M7    249.808 202.030
305   lout_data[304] out M5    250.332 202.030
306   lout_data[305] out M7    250.832 202.030
307   lout_data[306] out M5    251.292 202.030
308   lout_data[307] out M7    251.792 202.030
309   lout_data[308] out M5    252.300 202.030
310   lout_data[309] out M7    252.752 202.030
311   lout_data[310] out M5    253.260 202.030
312   lout_data[311] out M7    253.776 202.030
313   lout_data[312] out M5    254.220 202.030
314   lout_data[313] out M7    254.736 202.030
315   lout_data[314] out M5    255.228 202.030
316   lout_data[315] out M7    255.696 202.030
317   lout_data[316] out M5    256.188 202.030
318   lout_data[317] out M7    256.720 202.030
319   lout_data[318] out M5    257.196 202.030
320   lout_data[319] out M7    257.680 202.030
321   lout_data[320] out M5    258.156 202.030
322   lout_data[321] out M7    258.640 202.030
323   lout_data[322] out M5    259.164 202.030
324   lout_data[323] out M7    259.664 202.030
325   lout_data[324] out M5    260.124 202.030
326   lout_data[325] out M7    260.624 202.030
327   lout_data[326] out M5    261.132 202.030
328   lout_data[327] out M7    261.584 202.030
329   lout_data[328] out M5    262.092 202.030
330   lout_data[329] out M7    262.608 202.030
331   lout_data[330] out M5    263.100 202.030
332   lout_data[331] out M7    263.568 202.030
333   lout_data[332] out M5    264.060 202.030
334   lout_data[333] out M7    264.528 202.030
335   lout_data[334] out M5    265.068 202.030
336   lout_data[335] out M7    265.552 202.030
337   lout_data[336] out M5    266.028 202.030
338   lout_data[337] out M7    266.512 202.030
339   lout_data[338] out M5    267.036 202.030
340   lout_data[339] out M7    267.536 202.030
341   lout_data[340] out M5    267.996 202.030
342   lout_data[341] out M7    268.496 202.030
343   lout_data[342] out M5    268.956 202.030
344   lout_data[343] out M7    269.456 202.030
345   lout_data[344] out M5    269.964 202.030
346   lout_data[345] out M7    270.480 202.030
347   lout_data[346] out M5    270.924 202.030
348   lout_data[347] out M7    271.440 202.030
349   lout_data[348] out M5    271.932 202.030
350   lout_data[349] out M7    272.400 202.030
351   lout_data[350] out M5    272.892 202.030
352   lout_data[351] out M7    273.424 202.030
353   lout_data[352] out M5    273.900 202.030
354   lout_data[353] out M7    274.384 202.030
355   lout_data[354] out M5    274.860 202.030
356   lout_data[355] out M7    275.344 202.030
357   lout_data[356] out M5    275.868 202.030
358   lout_data[357] out M7    276.368 202.030
359   lout_data[358] out M5    276.828 202.030
360   lout_data[359] out M7    277.328 202.030
361   lout_data[360] out M5    277.836 202.030
362   lout_data[361] out M7    278.288 202.030
363   lout_data[362] out M5    278.796 202.030
364   lout_data[363] out M7    279.312 202.030
365   lout_data[364] out M5    279.804 202.030
366   lout_data[365] out M7    280.272 202.030
367   lout_data[366] out M5    280.764 202.030
368   lout_data[367] out M7    281.232 202.030
369   lout_data[368] out M5    281.772 202.030
370   lout_data[369] out M7    282.256 202.030
371   lout_data[370] out M5    282.732 202.030
372   lout_data[371] out M7    283.216 202.030
373   lout_data[372] out M5    283.692 202.030
374   lout_data[373] out M7    284.176 202.030
375   lout_data[374] out M5    284.700 202.030
376   lout_data[375] out M7    285.200 202.030
377   lout_data[376] out M5    285.660 202.030
378   lout_data[377] out M7    286.160 202.030
379   lout_data[378] out M5    286.668 202.030
380   lout_data[379] out M7    287.184 202.030
381   lout_data[380] out M5    287.628 202.030
382   lout_data[381] out M7    288.144 202.030
383   lout_data[382] out M5    288.636 202.030
384   lout_data[383] out M7    289.104 202.030
385   lout_data[384] out M5    289.596 202.030
386   lout_data[385] out M7    290.128 202.030
387   lout_data[386] out M5    290.604 202.030
388   lout_data[387] out M7    291.088 202.030
389   lout_data[388] out M5    291.564 202.030
390   lout_data[389] out M7    292.048 202.030
391   lout_data[390] out M5    292.572 202.030
392   lout_data[391] out M7    293.072 202.030
393   lout_data[392] out M5    293.532 202.030
394   lout_data[393] out M7    294.032 202.030
395   lout_data[394] out M5    294.540 202.030
396   lout_data[395] out M7    294.992 202.030
397   lout_data[396] out M5    295.500 202.030
398   lout_data[397] out M7    296.016 202.030
399   lout_data[398] out M5    296.508 202.030
400   lout_data[399] out M7    296.976 202.030
401   lout_data[400] out M5    297.468 202.030
402   lout_data[401] out M7    297.936 202.030
403   lout_data[402] out M5    298.428 202.030
404   lout_data[403] out M7    298.960 202.030
405   lout_data[404] out M5    299.436 202.030
406   lout_data[405] out M7    299.920 202.030
407   lout_data[406] out M5    300.396 202.030
408   lout_data[407] out M7    300.880 202.030
409   lout_data[408] out M5    301.404 202.030
410   lout_data[409] out M7    301.904 202.030
411   lout_data[410] out M5    302.364 202.030
412   lout_data[411] out M7    302.864 202.030
413   lout_data[412] out M5    303.372 202.030
414   lout_data[413] out M7    303.824 202.030
415   lout_data[414] out M5    304.332 202.030
416   lout_data[415] out M7    304.848 202.030
417   lout_data[416] out M5    305.340 202.030
418   lout_data[417] out M7    305.808 202.030
419   lout_data[418] out M5    306.300 202.030
420   lout_data[419] out M7    306.832 202.030
421   lout_data[420] out M5    307.308 202.030
422   lout_data[421] out M7    307.792 202.030
423   lout_data[422] out M5    308.268 202.030
424   lout_data[423] out M7    308.752 202.030
425   lout_data[424] out M5    309.276 202.030
426   lout_data[425] out M7    309.776 202.030
427   lout_data[426] out M5    310.236 202.030
428   lout_data[427] out M7    310.736 202.030
429   lout_data[428] out M5    311.244 202.030
430   lout_data[429] out M7    311.696 202.030
431   lout_data[430] out M5    312.204 202.030
432   lout_data[431] out M7    312.720 202.030
433   lout_data[432] out M5    313.212 202.030
434   lout_data[433] out M7    313.680 202.030
435   lout_data[434] out M5    314.172 202.030
436   lout_data[435] out M7    314.640 202.030
437   lout_data[436] out M5    315.132 202.030
438   lout_data[437] out M7    315.664 202.030
439   lout_data[438] out M5    316.140 202.030
440   lout_data[439] out M7    316.624 202.030
441   lout_data[440] out M5    317.100 202.030
442   lout_data[441] out M7    317.584 202.030
443   lout_data[442] out M5    318.108 202.030
444   lout_data[443] out M7    318.608 202.030
445   lout_data[444] out M5    319.068 202.030
446   lout_data[445] out M7    319.568 202.030
447   lout_data[446] out M5    320.076 202.030
448   lout_data[447] out M7    320.528 202.030
449   lout_data[448] out M5    321.036 202.030
450   lout_data[449] out M7    321.552 202.030
451   lout_data[450] out M5    322.044 202.030
452   lout_data[451] out M7    322.512 202.030
453   lout_data[452] out M5    323.004 202.030
454   lout_data[453] out M7    323.472 202.030
455   lout_data[454] out M5    324.012 202.030
456   lout_data[455] out M7    324.496 202.030
457   lout_data[456] out M5    324.972 202.030
458   lout_data[457] out M7    325.456 202.030
459   lout_data[458] out M5    325.980 202.030
460   lout_data[459] out M7    326.480 202.030
461   lout_data[460] out M5    326.940 202.030
462   lout_data[461] out M7    327.440 202.030
463   lout_data[462] out M5    327.948 202.030
464   lout_data[463] out M7    328.400 202.030
465   lout_data[464] out M5    328.908 202.030
466   lout_data[465] out M7    329.424 202.030
467   lout_data[466] out M5    329.868 202.030
468   lout_data[467] out M7    330.384 202.030
469   lout_data[468] out M5    330.876 202.030
470   lout_data[469] out M7    331.344 202.030
471   lout_data[470] out M5    331.836 202.030
472   lout_data[471] out M7    332.368 202.030
473   lout_data[472] out M5    332.844 202.030
474   lout_data[473] out M7    333.328 202.030
475   lout_data[474] out M5    333.804 202.030
476   lout_data[475] out M7    334.288 202.030
477   lout_data[476] out M5    334.812 202.030
478   lout_data[477] out M7    335.312 202.030
479   lout_data[478] out M5    335.772 202.030
480   lout_data[479] out M7    336.272 202.030
481   lout_data[480] out M5    336.780 202.030
482   lout_data[481] out M7    337.232 202.030
483   lout_data[482] out M5    337.740 202.030
484   lout_data[483] out M7    338.256 202.030
485   lout_data[484] out M5    338.748 202.030
486   lout_data[485] out M7    339.216 202.030
487   lout_data[486] out M5    339.708 202.030
488   lout_data[487] out M7    340.176 202.030
489   lout_data[488] out M5    340.716 202.030
490   lout_data[489] out M7    341.200 202.030
491   lout_data[490] out M5    341.676 202.030
492   lout_data[491] out M7    342.160 202.030
493   lout_data[492] out M5    342.684 202.030
494   lout_data[493] out M7    343.184 202.030
495   lout_data[494] out M5    343.644 202.030
496   lout_data[495] out M7    344.144 202.030
497   lout_data[496] out M5    344.604 202.030
498   lout_data[497] out M7    345.104 202.030
499   lout_data[498] out M5    345.612 202.030
500   lout_data[499] out M7    346.128 202.030
501   lout_data[500] out M5    346.572 202.030
502   lout_data[501] out M7    347.088 202.030
503   lout_data[502] out M5    347.580 202.030
504   lout_data[503] out M7    348.048 202.030
505   lout_data[504] out M5    348.540 202.030
506   lout_data[505] out M7    349.072 202.030
507   lout_data[506] out M5    349.548 202.030
508   lout_data[507] out M7    350.032 202.030
509   lout_data[508] out M5    350.508 202.030
510   lout_data[509] out M7    350.992 202.030
511   lout_data[510] out M5    351.516 202.030
512   lout_data[511] out M7    352.016 202.030
===== ============== === ===== ======= =======
