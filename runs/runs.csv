run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells
bank-a0-place-1,vlsu_bank,place,-493.0,-1050012.6,-9.3,,,7897,59.0,55319
bank-a0-place-2,vlsu_bank,place,-482.5,-1084064.6,-9.4,,,7501,55.7,49747
bank-a0-place-3,vlsu_bank,place,-437.0,-1198793.9,-9.4,,,7494,55.3,48195
bank-a0-place-4,vlsu_bank,place,-362.2,-819587.6,-9.5,,,7522,55.1,49120
bank-a0-place-5,vlsu_bank,place,-327.0,-821137.4,-10.1,,,7494,55.4,47893
bank-a0-place-6,vlsu_bank,place,-136.3,-106202.4,-9.6,,,7400,54.3,47304
bank-a0-place-7,vlsu_bank,place,-162.2,-164792.3,-10.3,,,7355,54.4,46166
top-a0-place-1,vlsu,place_global,-521.0,-551196.7,-9.4,,,7636,81.1,44668
top-a0-place-2,vlsu,place_global,-694.1,-703829.9,-9.4,,,8018,81.3,46956
top-a0-place-3,vlsu,place,-551.4,-606480.3,-9.5,,,8534,81.9,51258
top-a0-place-4,vlsu,place,-524.8,-562273.4,-9.2,,,8530,81.8,51233
top-a0-place-5,vlsu,place,-508.8,-560300.0,-9.2,,,8532,81.8,51282
bank-a0-place-8,vlsu_bank,place,-4.4,-9.3,-9.2,,,6154,53.2,37410
bank-a0-place-9,vlsu_bank,place,-25.1,-431.1,-10.7,,,6151,55.2,37464
top-a0-place-6,vlsu,failed in place_global,,,,,,,,
top-a0-place-7,vlsu,place,36.3,0.0,-9.1,,,8731,82.0,53411
top-a0-place-8,vlsu,place,23.1,0.0,-9.1,,,8775,82.1,53662
top-a0-place-9,vlsu,place,41.0,0.0,-9.1,,,8744,82.0,53488
bank-a0-route-1,vlsu_bank,global route (attempt 1),7.7,0.0,0.8,0,,7026,58.9,46362
bank-a0-route-1,vlsu_bank,global route (attempt 2),10.1,0.0,9.5,0,,6814,57.5,43942
bank-a0-route-1,vlsu_bank,detailed route (attempt 2; stopped at filler insertion),,,,,0,,,
bank-a0-route-2,vlsu_bank,routed (extracted),-14.3,-59.1,5.1,0,0,6814,57.5,43942
bank-a0-route-3,vlsu_bank,global route (route-1 clock tree; margins 35 ps and 25%; stopped before detailed route),34.6,0.0,9.5,0,,6836,57.6,44158
top-a0-cts-1,vlsu,clock tree (after repair; database not saved),-83.6,-1121.1,-78.5,,,10090,83.5,69263
bank-a0-eco-1,vlsu_bank,ECO with a full detailed route (extracted),-31.8,-165.2,-2.0,,0,6826,57.6,44096
bank-a0-eco-2,vlsu_bank,ECO by threshold swaps on bank-a0-route-2 (extracted),10.7,0.0,5.1,,,6814,57.5,43942
bank-a0-route-4,vlsu_bank,place,-5.4,-20.1,-9.7,,,6170,55.2,37468
bank-a0-route-4,vlsu_bank,clock tree,3.4,0.0,5.4,,,6759,59.2,43259
bank-a0-route-4,vlsu_bank,global route,31.3,0.0,9.2,0,,6894,60.1,44821
bank-a0-route-4,vlsu_bank,detailed route (extracted),-25.1,-46.3,-8.3,0,0,6894,60.1,44821
bank-a0-route-4,vlsu_bank,ECO by threshold swaps and final (extracted),14.2,0.0,-8.5,0,0,6894,60.1,44821
top-a0-route-1,vlsu,place,22.2,0.0,-9.3,,,8747,82.0,53516
top-a0-route-1,vlsu,clock tree,-1.2,-1.2,-108.7,,,9992,83.4,67760
top-a0-route-2,vlsu,clock tree (A: delay at the bank pins),-63.3,-175.8,-58.0,,,10137,83.5,69675
top-a0-route-2,vlsu,clock tree (B: banks off the tree),-78.0,-201.6,1.2,,,9864,83.2,66069
top-a0-route-2,vlsu,global route (B; failed after 50 rounds),,,,610,,,,
top-a0-route-2,vlsu,clock tree (C: chains reordered),-9.9,-19.5,1.5,,,9653,83.0,63184
top-a0-route-2,vlsu,global route (C; overflow kept after 20 rounds; before repair),-206.9,-2197.3,-285.7,923,,9653,83.0,63184
bank-a0-route-5,vlsu_bank,clock tree,8.1,0.0,5.2,,,6760,59.2,43233
bank-a0-route-5,vlsu_bank,global route,34.0,0.0,9.2,0,,6855,59.8,44304
bank-a0-route-5,vlsu_bank,detailed route (extracted),15.2,0.0,-0.9,0,0,6855,59.8,44304
bank-a0-route-5,vlsu_bank,ECO by threshold swaps and final (extracted),15.2,0.0,-0.9,0,0,6855,59.8,44304
top-a0-route-2,vlsu,global route (C; after repair),-66.6,-203.5,-266.4,923,,9978,83.4,66786
bank-a0-route-6,vlsu_bank,global route,34.0,0.0,9.2,0,,6855,59.8,44304
bank-a0-route-6,vlsu_bank,ECO by threshold swaps and final (extracted),15.2,0.0,-0.9,0,0,6855,59.8,44304
top-a0-route-3,vlsu,place,25.5,0.0,-9.3,,,8669,78.0,52763
top-a0-route-3,vlsu,clock tree,-1.4,-1.4,1.0,,,9569,78.9,60082
top-a0-route-3,vlsu,global route (after repair),8.8,0.0,10.0,0,,9697,79.1,61371
top-a0-route-3,vlsu,ECO by threshold swaps and final (extracted),3.2,0.0,-11.8,0,0,9697,79.1,61371
top-a0-route-3,vlsu,trial ECO with delay cells (extracted; not in the flow),-47.9,-47.9,4.1,0,0,9730,79.1,61699
bank-a0-route-7,vlsu_bank,place,-19.6,-220.0,-9.4,,,6169,51.7,37526
bank-a0-route-7,vlsu_bank,clock tree,7.7,0.0,0.6,,,6740,55.3,41843
bank-a0-route-7,vlsu_bank,global route (after balancing and repair),21.1,0.0,17.7,0,,7019,57.1,44552
bank-a0-route-7,vlsu_bank,ECO by threshold swaps and final (extracted),11.8,0.0,9.1,0,0,7019,57.1,44552
bank-a0-route-7,vlsu_bank,sign-off of the rebuild (SIGNOFF PASS),21.9,0.0,9.1,0,0,7019,57.1,44552
bank-a0-route-8,vlsu_bank,BUFx2 hold with 14 ps margin (extracted; scratch build),22.2,0.0,3.1,0,0,6882,56.2,44897
top-a0-route-3,vlsu,ECO stage with delay cells on the routed database (extracted; scratch copy),19.5,0.0,4.0,0,0,9710,79.1,61499
top-a0-route-4,vlsu,place,-108.8,-110.6,-9.3,,,8661,78.1,52713
top-a0-route-4,vlsu,clock tree,-61.8,-763.8,-1.4,,,10055,79.5,63323
top-a0-route-4,vlsu,global route (after repair),0.0,0.0,10.0,0,,10236,79.7,64720
top-a0-route-4,vlsu,ECO and final (extracted),0.0,0.0,6.3,0,0,10236,79.7,64720
top-a0-route-4,vlsu,sign-off (SIGNOFF OPEN: ir),0.0,0.0,6.3,0,0,10236,79.7,64720
bank-b0-eco-1,vlsu_bank,B0 ECO and sign-off (FAIL: one frozen clock pin over 120 ps),23.8,0.0,3.8,0,0,7076,57.4,45100
top-b0-eco-1,vlsu,B0 ECO (stopped: 2461 router markers after 3 rounds; scratch build),,,,,2461,,,
bank-a0-route-9,vlsu_bank,ECO extraction (stopped at the views: hold cells 8.85%),24.7,0.0,10.3,0,0,7065,57.4,47437
top-b0-eco-2,vlsu,B0 ECO (stopped: 1271 router markers after rerouting every signal net at 10 passes; scratch build),,,,,1271,,,
top-b0-eco-3,vlsu,B0 ECO and timing (scratch build on top-a0-route-4),0.0,0.0,4.1,0,0,10324,,65497
bank-a0-route-10,vlsu_bank,sign-off (SIGNOFF PASS),26.4,0.0,4.6,0,0,6933,56.5,45628
top-a0-route-5,vlsu,clock tree (stopped: BUFx2 hold cells 10.04%),-109.8,-546.3,-4.7,,,10248,79.7,69276
bank-b0-eco-2,vlsu_bank,B0 ECO (stopped: 352 router markers after 3 rounds),,,,,352,,,
bank-b0-eco-3,vlsu_bank,B0 ECO (stopped: 521 router markers after rerouting every signal net),,,,,521,,,
bank-b0-eco-4,vlsu_bank,B0 ECO and sign-off (SIGNOFF OPEN: electrical; 15 pins over 120 ps),13.1,0.0,3.2,0,0,7016,,46416
top-a0-route-6,vlsu,sign-off (SIGNOFF OPEN: ir),5.6,0.0,5.6,0,0,10315,79.8,65511
top-b0-eco-4,vlsu,B0 ECO and sign-off (SIGNOFF OPEN: macros and ir and levels),11.5,0.0,4.3,0,0,10408,79.9,66352
bank-b0-eco-5,vlsu_bank,B0 ECO (stopped: 1844 changed cells against 1825 after the first mend at three times the wire),,,,,,,,
bank-b0-eco-6,vlsu_bank,B0 ECO and sign-off (SIGNOFF PASS),20.8,0.0,3.2,0,0,7038,,46565
top-a0-route-7,vlsu,sign-off (SIGNOFF OPEN: ir),7.7,0.0,5.6,0,0,10000,79.4,65561
top-b0-eco-5,vlsu,B0 ECO (not signed off: 7 clock pins of the frozen tree over 120 ps),23.1,0.0,4.1,0,0,10099,,66445
top-a0-route-8,vlsu,sign-off (SIGNOFF OPEN: ir),0.0,0.0,5.6,0,0,10000,79.4,65565
top-b0-eco-6,vlsu,B0 ECO and sign-off (SIGNOFF OPEN: ir; flat hold at FF -0.5 ps),10.0,0.0,4.0,0,0,10099,,66452
top-b0-eco-7,vlsu,B0 ECO and sign-off (SIGNOFF OPEN: ir),11.2,0.0,4.0,0,0,10106,,66517
bank-a0-rebuild-1,vlsu_bank,clean-clone rebuild to views (stage reports; no signoff run),26.4,0.0,4.6,,,6933,56.5,45628
signoff-clean-1,vlsu_bank,clean-checkout make signoff (SIGNOFF PASS under the release bars),26.4,0.0,4.6,,0,6933,56.5,45628
signoff-clean-1,vlsu_bank_b0,clean-checkout make signoff (SIGNOFF PASS under the release bars),20.8,0.0,3.2,,0,7038,,46565
signoff-clean-1,vlsu,clean-checkout make signoff: ECO route stopped on 24 router markers,2.7,0.0,5.5,,24,10003,79.4,65585
top-a0-eco-1,vlsu,ECO repair on signoff-clean-1 top: route of changed nets left 24 router markers (read against cells),2.7,0.0,5.5,,24,10003,79.4,65585
top-a0-eco-2,vlsu,ECO with every signal net routed again (0 markers); sign-off found 1 pin at 162.7 ps over 160,1.0,0.0,5.3,,0,10003,79.4,65585
signoff-clean-2,vlsu_bank,clean-checkout make signoff continued (SIGNOFF PASS under the release bars),26.4,0.0,4.6,,0,6933,56.5,45628
signoff-clean-2,vlsu_bank_b0,clean-checkout make signoff continued (SIGNOFF PASS under the release bars),20.8,0.0,3.2,,0,7038,,46565
signoff-clean-2,vlsu,clean-checkout make signoff continued after the transition mend (release bars: 29 passed; ir fails as a tool row),1.0,0.0,5.3,,0,10003,79.4,65585
signoff-clean-2,vlsu_b0,clean-checkout make signoff continued: B0 top ECO on the rebuilt A0 top (flow timing; sign-off run not finished),15.1,0.0,4.0,,0,10105,,66522
top-a0-grid-1,vlsu,M7 and M8 straps over the bank copies on the final routed top (sign-off ir 3.44% before; 1.34% VDD and 1.26% VSS in signoff-clean-3),1.0,0.0,5.3,,0,10003,79.4,65585
signoff-clean-3,vlsu_bank,clean-checkout make signoff in one piece (SIGNOFF PASS under the release bars),26.4,0.0,4.6,,0,6933,56.5,45628
signoff-clean-3,vlsu_bank_b0,clean-checkout make signoff in one piece (SIGNOFF PASS under the release bars),20.8,0.0,3.2,,0,7038,,46565
signoff-clean-3,vlsu,clean-checkout make signoff in one piece (SIGNOFF PASS under the release bars; ir 1.34%),0.4,0.0,5.3,,0,10000,79.4,65565
signoff-clean-3,vlsu_b0,clean-checkout make signoff in one piece (release bars: 30 passed; record failed on the old row and was written again),9.3,0.0,3.6,,0,10099,,66473
