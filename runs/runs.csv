run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place-933116c,933116c,pob_top,global_place,-195.5,-3950.3,-7.0,,,109867
place-933116c,933116c,pob_top,detail_place,29.2,0.0,-7.0,,,109835
place-933116c,933116c,pob_top,global_route,,,,29559,,109835
place-b528539,b528539,pob_port,global_place,116.8,0.0,-6.7,,,6434
place-b528539,b528539,pob_port,detail_place,39.6,0.0,-6.6,,,6440
place-b528539,b528539,pob_top,global_place,-91.1,-707.2,-7.0,,,110251
place-b528539,b528539,pob_top,detail_place,40.1,0.0,-7.0,,,110000
place-b528539,b528539,pob_top,global_route,,,,25,,110000
place-9ad72a7,9ad72a7,pob_port,global_place,52.6,0.0,-6.6,,,6443
place-9ad72a7,9ad72a7,pob_port,detail_place,42.2,0.0,-6.6,,,6447
place-9ad72a7,9ad72a7,pob_top,global_place,-140.6,-1608.8,-7.0,,,110147
place-9ad72a7,9ad72a7,pob_top,detail_place,77.2,0.0,-7.0,,,110256
place-9ad72a7,9ad72a7,pob_top,global_route,,,,12751,,110256
abstract-trial,9ad72a7,pob_top,global_route,,,,0,,
place-4606216,4606216,pob_top,global_place,-32.1,-104.1,-7.0,,,110154
place-4606216,4606216,pob_top,detail_place,73.9,0.0,-7.0,,,110409
place-99da476,99da476,pob_port,global_place,52.6,0.0,-6.6,,,6443
place-99da476,99da476,pob_port,detail_place,42.2,0.0,-6.6,,,6447
place-99da476,99da476,pob_top,global_place,-92.9,-408.4,-7.0,,,110447
place-99da476,99da476,pob_top,detail_place,32.9,0.0,-7.0,,,110757
place-99da476,99da476,pob_top,global_route,,,,19920,,110757
band-trial,99da476,pob_top,global_place,-22.9,-27.8,-7.0,,,110929
place-8ebae17,8ebae17,pob_top,global_place,-22.9,-27.8,-6.5,,,110929
place-8ebae17,8ebae17,pob_top,detail_place,46.8,0.0,-6.5,,,110786
place-8ebae17,8ebae17,pob_top,global_route,,,,2,,110786
place-88c407b,88c407b,pob_port,global_place,88.6,0.0,-6.5,,,6985
place-88c407b,88c407b,pob_port,detail_place,85.7,0.0,-6.6,,,6984
place-88c407b,88c407b,pob_top,global_place,-66.5,-568.6,-6.5,,,117704
place-88c407b,88c407b,pob_top,detail_place,46.7,0.0,-6.5,,,117950
place-88c407b,88c407b,pob_top,global_route,,,,1911,,117950
place-ab2d206,ab2d206,pob_port,global_place,85.2,0.0,-6.5,,,6966
place-ab2d206,ab2d206,pob_port,detail_place,82.9,0.0,-6.6,,,6966
place-ab2d206,ab2d206,pob_top,global_place,-73.6,-282.2,-6.4,,,118157
place-ab2d206,ab2d206,pob_top,detail_place,48.6,0.0,-6.4,,,117863
place-ab2d206,ab2d206,pob_top,global_route,,,,6,,117863
route-a9bca21,a9bca21,pob_port,detail_place,52.3,0.0,-6.6,,,
route-a9bca21,a9bca21,pob_port,cts,32.5,0.0,14.4,,,
route-a9bca21,a9bca21,pob_port,global_route,32.7,0.0,15.3,0,,
route-a9bca21,a9bca21,pob_port,final,31.0,0.0,16.3,,0,7396
route-a9bca21,a9bca21,pob_top,detail_place,0.0,0.0,-6.2,,,
route-a9bca21,a9bca21,pob_top,cts,-69.7,-2340.2,-26.5,,,
route-a9bca21,a9bca21,pob_top,global_route,-97.2,-4053.4,-18.9,0,,
route-a9bca21,a9bca21,pob_top,final,-44.8,-773.2,-18.8,,448,118777
route-cc686ea,cc686ea,pob_top,global_place,-133.1,-2584.7,-6.0,,,
route-cc686ea,cc686ea,pob_top,detail_place,0.0,0.0,-6.2,,,
route-cc686ea,cc686ea,pob_top,cts,-55.3,-4178.3,18.9,,,
route-cc686ea,cc686ea,pob_top,global_route,-67.9,-15926.6,21.4,,,
route-cc686ea,cc686ea,pob_top,final,-95.1,-11158.4,42.2,,0,
trial-9fcf285,9fcf285,pob_top,cts,-26.4,-4154.9,22.3,,,
trial-9fcf285,9fcf285,pob_top,global_route,-28.1,-265.9,11.0,,,
trial-9fcf285,9fcf285,pob_top,final,-4.2,-12.7,32.7,,0,
route-f680139,f680139,pob_port,global_place,50.0,0.0,-6.5,,,
route-f680139,f680139,pob_port,detail_place,52.3,0.0,-6.6,,,
route-f680139,f680139,pob_port,cts,32.5,0.0,14.4,,,
route-f680139,f680139,pob_port,global_route,32.7,0.0,15.3,0,,
route-f680139,f680139,pob_port,final,31.0,0.0,16.3,,0,
route-f680139,f680139,pob_top,global_place,-86.2,-1737.6,-2.2,,,
route-f680139,f680139,pob_top,detail_place,0.0,0.0,-2.5,,,
route-f680139,f680139,pob_top,cts,-10.4,-44.9,16.0,,,
route-f680139,f680139,pob_top,global_route,-33.5,-2601.1,35.6,2,,
route-f680139,f680139,pob_top,final,0.0,0.0,35.1,,0,
grid-6a77583,6a77583,pob_top,global_place,-101.5,-2348.1,-5.1,,,
grid-6a77583,6a77583,pob_top,detail_place,0.0,0.0,-5.2,,,
grid-6a77583,6a77583,pob_top,cts,-37.4,-1163.4,14.4,,,
grid-6a77583,6a77583,pob_top,global_route,-32.0,-281.0,8.4,2,,
grid-6a77583,6a77583,pob_top,final,0.0,0.0,19.2,,0,
signoff-fd9f714,fd9f714,pob_port,detail_place,52.3,0.0,-6.6,,,
signoff-fd9f714,fd9f714,pob_port,cts,32.5,0.0,14.4,,,
signoff-fd9f714,fd9f714,pob_port,global_route,32.7,0.0,15.3,,,
signoff-fd9f714,fd9f714,pob_port,final,29.7,0.0,16.1,,0,
signoff-fd9f714,fd9f714,pob_top,detail_place,31.1,0.0,41.1,,,
signoff-fd9f714,fd9f714,pob_top,cts,-54.3,-17956.5,19.4,,,
signoff-fd9f714,fd9f714,pob_top,global_route,-52.2,-6075.0,19.9,,,
signoff-fd9f714,fd9f714,pob_top,final,8.1,0.0,19.4,,0,
signoff-01e1415,01e1415,pob_port,detail_place,52.3,0.0,-6.6,,,
signoff-01e1415,01e1415,pob_port,cts,22.1,0.0,15.1,,,
signoff-01e1415,01e1415,pob_port,global_route,29.1,0.0,15.9,,,
signoff-01e1415,01e1415,pob_port,final,25.7,0.0,17.1,,0,
signoff-01e1415,01e1415,pob_top,detail_place,32.4,0.0,41.1,,,
signoff-01e1415,01e1415,pob_top,cts,-44.2,-14887.9,32.8,,,
signoff-01e1415,01e1415,pob_top,global_route,-33.5,-4109.3,32.2,,,
signoff-01e1415,01e1415,pob_top,final,7.3,0.0,32.2,,0,
signoff-5e3d243,5e3d243,pob_port,detail_place,52.3,0.0,-6.6,,,
signoff-5e3d243,5e3d243,pob_port,cts,22.1,0.0,15.1,,,
signoff-5e3d243,5e3d243,pob_port,global_route,29.1,0.0,15.9,,,
signoff-5e3d243,5e3d243,pob_port,final,25.7,0.0,17.1,,0,
signoff-5e3d243,5e3d243,pob_top,detail_place,32.4,0.0,41.1,,,
signoff-5e3d243,5e3d243,pob_top,cts,-44.2,-14887.9,32.8,,,
signoff-5e3d243,5e3d243,pob_top,global_route,-33.5,-4109.3,32.2,,,
signoff-5e3d243,5e3d243,pob_top,final,7.3,0.0,32.2,,0,
