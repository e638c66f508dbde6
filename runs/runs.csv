run,commit,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
trial-synthesis,41c5501,tmc_tile,synthesis,+4,0,,,,3913.7,trial_synthesis.rst
trial-synthesis,41c5501,tmc_top,synthesis,+2,0,,,,,trial_synthesis.rst
tile-1,41c5501,tmc_tile,global placement,+1.7,0,,,,7475.0,tile_1.rst
tile-1,41c5501,tmc_tile,routed,+15.2,0,+12.3,0,0,7475.0,tile_1.rst
tile-2,a169342,tmc_tile,global placement,+0.5,0,,,,7533.5,tile_2.rst
tile-2,a169342,tmc_tile,routed,+16.1,0,+12.7,0,0,7533.5,tile_2.rst
top-1,33eca57,tmc_top,placement,-542.9,-68238.4,,,,165031.6,top_1.rst
top-2,de2f05b,tmc_top,placement,-373.4,-29923.3,,,,167259.0,top_2.rst
top-2,de2f05b,tmc_top,clock tree,+24.3,0,+15.0,overflow,,167259.0,top_2.rst
tile-2,a169342,tmc_tile,sign-off,+14.9,0,+12.0,0,0,7533.5,signoff_tile.rst
top-congestion,78b0a45,tmc_top,placement,,,,184180,,165031.6,top_congestion.rst
top-congestion,78b0a45,tmc_top,clock tree,+24.8,0,+15.0,185907,,165031.6,top_congestion.rst
top-3,83db2c8,tmc_top,placement,-221.6,-14464.7,,164846,,167259.0,top_3.rst
top-3,83db2c8,tmc_top,clock tree,+22.3,0,+15.0,164846,,167259.0,top_3.rst
tile-3,2c25869,tmc_tile,routed,+18.5,0,+13.1,0,0,7533.5,signoff_tile.rst
tile-3,2c25869,tmc_tile,sign-off,+19.0,0,+12.5,0,0,7533.5,signoff_tile.rst
tile-3,b0b6765,tmc_tile,sign-off,+19.0,0,+12.5,0,0,7533.5,signoff_tile.rst
top-channels,f7a2ba9,tmc_top,placement,,,,8729,,167259.0,top_channels.rst
top-4,4af3669,tmc_top,placement,-390.7,-15697.8,,30416,,167259.0,top_4.rst
top-4,4af3669,tmc_top,clock tree,+9.2,0,,12657,,167259.0,top_4.rst
top-4,4af3669,tmc_top,routed,-228.5,-7381.8,-60.3,0,0,167259.0,top_4.rst
top-4,4af3669,tmc_top,routed repair (one pass),+1.2,0,-18.9,0,0,167259.0,top_4.rst
top-4,f9bf438,tmc_top,routed repair (two passes),+5.6,0,+1.1,0,0,167259.0,top_4.rst
top-5-middle,996fe61,tmc_top,placement,-315.8,,,14385,,167259.0,top_5.rst
top-5-middle,996fe61,tmc_top,clock tree,-271.7,,,18385,,167259.0,top_5.rst
top-5-middle,996fe61,tmc_top,detailed route (stopped),,,,,1247,167259.0,top_5.rst
top-5,b9457dc,tmc_top,placement,-481.9,-30790.0,,14655,,167259.0,top_5.rst
top-5,b9457dc,tmc_top,clock tree,-110.8,-5555.2,,28566,,167259.0,top_5.rst
top-5,b9457dc,tmc_top,detailed route,,,,,100,167259.0,top_5.rst
top-5,b9457dc,tmc_top,routed repair (first pass),-178.6,-8911.2,+1.9,,,167259.0,top_5.rst
top-5,b9457dc,tmc_top,routed repair (two passes),-178.5,-8183.8,+1.8,,8,167259.0,top_5.rst
top-5,6a535ed,tmc_top,final views,-162.3,-7679.3,-0.1,,13,167259.0,top_5.rst
top-5,6a535ed,tmc_top,sign-off,-117.4,,-2.0,,15,167259.0,signoff_top.rst
top-5-east-end,6a535ed/2cf5b54,tmc_top,detailed route (stopped),-42.1,,,39315,24778,167259.0,top_5.rst
top-6-c1,54deff9+,tmc_top,clock tree,-71.5,-571.3,,20174,,167259.0,top_6.rst
top-6-c2,4fbbcc9,tmc_top,clock tree,+24.9,0,,19455,,167259.0,top_6.rst
top-6-c2,4fbbcc9,tmc_top,detailed route (diagnostic),,,,19455,0,167259.0,top_6.rst
top-6-c2,7360cd8,tmc_top,routed repair,+5.7,0,+9.8,,0,167259.0,top_6.rst
top-6-c3,4fbbcc9+,tmc_top,clock tree,-258.0,-2079.9,,21778,,167259.0,top_6.rst
top-6-c3b,4fbbcc9+,tmc_top,clock tree,+12.3,0,,35701,,167259.0,top_6.rst
top-6-c4,4fbbcc9+,tmc_top,clock tree,-93.0,-197.2,,28104,,167259.0,top_6.rst
top-6-c5,4fbbcc9+,tmc_top,clock tree,+22.1,0,,32815,,167259.0,top_6.rst
top-6-c6,4fbbcc9+,tmc_top,clock tree,+24.9,0,,19455,,167259.0,top_6.rst
top-6-c7,4fbbcc9+,tmc_top,clock tree,-49.6,-1461.7,,16657,,167259.0,top_6.rst
top-6-c8,4fbbcc9+,tmc_top,clock tree,-192.4,-8037.2,,112,,167259.0,top_6.rst
top-6-c9,4fbbcc9+,tmc_top,clock tree,+22.1,0,,145,,167259.0,top_6.rst
tile-4,511adda,tmc_tile,routed,+3.9,0,+13.1,0,0,7533.5,top_6.rst
top-6,b1b6bf2,tmc_top,clock tree,+30.1,0,,10664,,167259.0,top_6.rst
top-6-c11,b1b6bf2+,tmc_top,clock tree,-39.0,-200.5,,6275,,167259.0,top_6.rst
tile-5,7661923,tmc_tile,routed,+7.1,0,+12.3,0,0,7533.5,top_6.rst
tile-5,7661923,tmc_tile,sign-off,+5.3,0,+12.9,0,0,7533.5,top_6.rst
top-6-c12,7661923,tmc_top,clock tree,+21.9,0,,322,,167259.0,top_6.rst
top-6-c12,7661923,tmc_top,routed repair,+6.1,0,+9.6,,0,167259.0,top_6.rst
top-6-c13,7661923+,tmc_top,clock tree,+28.2,0,,484,,167259.0,top_6.rst
top-6-c14,7661923+,tmc_top,clock tree,+21.2,0,,87,,167259.0,top_6.rst
top-6-c16,7661923+,tmc_top,clock tree,+31.1,0,,4739,,167259.0,top_6.rst
top-6-c17,7661923+,tmc_top,clock tree,+40.3,0,,926,,167259.0,top_6.rst
top-6-c19,7661923+,tmc_top,clock tree,+25.9,0,,145,,167259.0,top_6.rst
top-6-c20,7661923+,tmc_top,clock tree,-98.9,-98.9,,53,,167259.0,top_6.rst
top-6-c21,630547e+,tmc_top,clock tree,+27.3,0,,101,,167259.0,top_6.rst
top-6-c22,630547e+,tmc_top,global route,,,,791,,167259.0,top_6.rst
top-6,630547e,tmc_top,clock tree,+23.7,0,,35,,167259.0,top_6.rst
top-6,630547e,tmc_top,detailed route (diagnostic),,,,35,0,167259.0,top_6.rst
top-6,630547e,tmc_top,routed repair,+69.1,0,+4.5,,0,167259.0,top_6.rst
top-6,630547e,tmc_top,final views,+50.5,0,-0.8,,0,167259.0,top_6.rst
tile-5,825355d,tmc_tile,sign-off,+5.3,0,+12.9,,0,7533.5,top_6.rst
top-6,fab62b5,tmc_top,sign-off,+57.2,0,+2.6,35,0,167259.0,top_6.rst
tile-5,08236d5,tmc_tile,sign-off (release bars),+5.3,0,+12.9,,0,7533.5,top_6.rst
top-6,08236d5,tmc_top,sign-off (release bars),+57.2,0,+2.6,35,0,167259.0,top_6.rst
top-7-c23,d4f8b98+,tmc_top,clock tree,+31.1,0,,53,,167259.0,top_7.rst
top-7-c24,d4f8b98+,tmc_top,clock tree,+19.3,0,,1367,,167259.0,top_7.rst
top-7-c25,d4f8b98+,tmc_top,global route,,,,4752,,167259.0,top_7.rst
top-7-c26,d4f8b98+,tmc_top,clock tree,+19.0,0,,513,,167259.0,top_7.rst
top-7-c27,d4f8b98+,tmc_top,clock tree,+25.6,0,,3612,,167259.0,top_7.rst
top-7-c28,d4f8b98+,tmc_top,global route,,,,3907,,167259.0,top_7.rst
top-7-c29,d4f8b98+,tmc_top,global route,,,,3369,,167259.0,top_7.rst
top-7-c30,d4f8b98+,tmc_top,global route,,,,38,,167259.0,top_7.rst
top-7-c31,d4f8b98+,tmc_top,global route,,,,82,,167259.0,top_7.rst
top-7-c32,d4f8b98+,tmc_top,global route,,,,31,,167259.0,top_7.rst
top-7-c33,d4f8b98+,tmc_top,global route,,,,78,,167259.0,top_7.rst
top-7-c34,d4f8b98+,tmc_top,global route,,,,46,,167259.0,top_7.rst
tile-6-high,d4f8b98+,tmc_tile,final views,-13.5,-77.1,+3.2,,,7533.5,top_7.rst
tile-6,e077f7e,tmc_tile,final views,+15.1,0,+7.2,,,7533.5,top_7.rst
top-7,e077f7e,tmc_top,final views,+1.4,0,+5.7,50,,167259.0,top_7.rst
tile-6,e077f7e,tmc_tile,sign-off,+11.5,0,+7.9,,0,7533.5,top_7.rst
top-7,e077f7e,tmc_top,sign-off (stopped in DRC),+5.3,0,+6.8,50,,167259.0,top_7.rst
top-7,e077f7e,tmc_top,flat timing,-23.2,-24.5,+10.6,,,167259.0,top_7.rst
top-7-c35,e077f7e+,tmc_top,flat timing,+4.4,0,-3.0,50,,167259.0,top_7.rst
top-8-d1,6c67750+,tmc_top,clock tree,+19.3,0,,1612,,167259.0,top_8.rst
top-8-d2,6c67750+,tmc_top,clock tree,+20.3,0,,103,,167259.0,top_8.rst
top-8-d3,6c67750+,tmc_top,clock tree,+29.9,0,,63,,167259.0,top_8.rst
top-8-d4,6c67750+,tmc_top,clock tree,+35.2,0,,10,,167259.0,top_8.rst
top-8-d5,6c67750+,tmc_top,clock tree,+30.2,0,,323,,167259.0,top_8.rst
top-8-d6,6c67750+,tmc_top,clock tree,+38.6,0,,29,,167259.0,top_8.rst
top-8-d7,6c67750+,tmc_top,clock tree,+32.9,0,,14,,167259.0,top_8.rst
top-8-d8,6c67750+,tmc_top,clock tree,+20.3,0,,28,,167259.0,top_8.rst
top-8-d9,6c67750+,tmc_top,clock tree,+32.5,0,,28,,167259.0,top_8.rst
top-8-d10,6c67750+,tmc_top,clock tree,+20.0,0,,1437,,167259.0,top_8.rst
top-8-d11,6c67750+,tmc_top,clock tree,+34.0,0,,29,,167259.0,top_8.rst
top-8-d12,6c67750+,tmc_top,clock tree,+28.5,0,,19,,167259.0,top_8.rst
top-8-d13,6c67750+,tmc_top,clock tree,+35.2,0,,16,,167259.0,top_8.rst
top-8-d14,6c67750+,tmc_top,clock tree,+18.2,0,,17,,167259.0,top_8.rst
top-8-d15,6c67750+,tmc_top,clock tree,+21.9,0,,12,,167259.0,top_8.rst
top-8-d16,6c67750+,tmc_top,clock tree,+33.5,0,,118,,167259.0,top_8.rst
top-8-d17,6c67750+,tmc_top,clock tree,+18.7,0,,14,,167259.0,top_8.rst
top-8-d18,6c67750+,tmc_top,clock tree,+20.7,0,,5,,167259.0,top_8.rst
top-8-d19,6c67750+,tmc_top,clock tree,+21.7,0,,4,,167259.0,top_8.rst
top-8-d20,6c67750+,tmc_top,clock tree,+20.7,0,,873,,167259.0,top_8.rst
top-8-d21,6c67750+,tmc_top,clock tree,+26.8,0,,73,,167259.0,top_8.rst
top-8-d22,6c67750+,tmc_top,clock tree,+24.2,0,,7,,167259.0,top_8.rst
top-8-d23,6c67750+,tmc_top,clock tree,+20.3,0,,27309,,167259.0,top_8.rst
top-8-d24,6c67750+,tmc_top,clock tree,+20.6,0,,19542,,167259.0,top_8.rst
top-8-d25,6c67750+,tmc_top,clock tree,+20.0,0,,20263,,167259.0,top_8.rst
top-8-d26,6c67750+,tmc_top,clock tree,+48.6,0,,65,,167259.0,top_8.rst
top-8-d27,6c67750+,tmc_top,clock tree,+18.5,0,,111,,167259.0,top_8.rst
top-8-d28,6c67750+,tmc_top,clock tree,+27.7,0,,72,,167259.0,top_8.rst
top-8-d30,6c67750+,tmc_top,clock tree,+31.5,0,,1,,167259.0,top_8.rst
top-8-d31,6c67750+,tmc_top,clock tree,+17.5,0,,83,,167259.0,top_8.rst
top-8-d32,6c67750+,tmc_top,clock tree,+28.7,0,,15,,167259.0,top_8.rst
top-8-d33,6c67750+,tmc_top,clock tree,+31.5,0,,2,,167259.0,top_8.rst
top-8-d35,6c67750+,tmc_top,clock tree,+28.7,0,,6,,167259.0,top_8.rst
top-8-d36,6c67750+,tmc_top,clock tree,+24.5,0,,120,,167259.0,top_8.rst
top-8-d37,6c67750+,tmc_top,clock tree,+30.3,0,,3,,167259.0,top_8.rst
top-8,75fbdb9,tmc_top,clock tree,+22.0,0,,5,,167259.0,top_8.rst
top-8,0dce0fe,tmc_top,routed,,,,5,0,167259.0,top_8.rst
top-8,0dce0fe,tmc_top,final views,+20.5,0,+15.0,5,0,167259.0,top_8.rst
top-8,0dce0fe,tmc_top,flat timing,+13.6,0,+13.3,5,,167259.0,top_8.rst
tile-5,0dce0fe,tmc_tile,sign-off,+5.3,0,+12.9,,0,7533.5,top_8.rst
top-8,0dce0fe,tmc_top,sign-off,+28.7,0,+4.4,5,0,167259.0,top_8.rst
top-9-k1b,9c9e3b4+,tmc_top,clock tree,,0,,1008,,167259.0,top_9.rst
top-9-k1c,9c9e3b4+,tmc_top,clock tree,,0,,2,,167259.0,top_9.rst
top-9-k1d,9c9e3b4+,tmc_top,clock tree,,0,,6,,167259.0,top_9.rst
top-9-k1f,9c9e3b4+,tmc_top,clock tree,+23.9,0,,8,,167259.0,top_9.rst
top-9-k2,9c9e3b4+,tmc_top,clock tree,+17.6,0,,105,,167259.0,top_9.rst
top-9-k4,5d29d30+,tmc_top,clock tree,+18.1,0,,3,,167259.0,top_9.rst
top-9-k5,5d29d30+,tmc_top,clock tree,+36.2,0,,3,,167259.0,top_9.rst
top-9-k6,5d29d30+,tmc_top,clock tree,+21.0,0,,2,,167259.0,top_9.rst
top-9-k6,5d29d30+,tmc_top,final views,+23.1,0,+10.4,2,,167259.0,top_9.rst
top-9-k6,5d29d30+,tmc_top,flat timing,+23.1,0,-12.0,2,,167259.0,top_9.rst
top-9-k7,5d29d30+,tmc_top,clock tree,+18.7,0,,3,,167259.0,top_9.rst
top-9-k8a,c3e0d74+,tmc_top,clock tree,+5.5,0,,,,167259.0,top_9.rst
top-9-k8b,c3e0d74+,tmc_top,clock tree,+15.1,0,,,,167259.0,top_9.rst
top-9-k8c,c3e0d74+,tmc_top,clock tree,+31.0,0,,,,167259.0,top_9.rst
top-9-k8d,c3e0d74+,tmc_top,clock tree,+34.5,0,,4,,167259.0,top_9.rst
top-9-k8e,c3e0d74+,tmc_top,clock tree,+18.4,0,,4,,167259.0,top_9.rst
top-9,d3422c9,tmc_top,global route (stopped),,,,4,,167259.0,top_9.rst
top-9,46fee2f,tmc_top,flat timing,+20.5,0,+7.0,4,,167259.0,top_9.rst
top-9,7d9f9d6,tmc_top,global route (stopped),,,,6,,167259.0,top_9.rst
top-9,7d9f9d6,tmc_top,sign-off (timing only),,,-3.5,6,,167259.0,top_9.rst
top-9,7d9f9d6,tmc_top,flat timing,+13.1,0,+7.3,6,,167259.0,top_9.rst
top-9,73ebbd7,tmc_top,sign-off (stopped at clocks),,,,6,,167259.0,top_9.rst
top-9,e6b948a,tmc_top,global route,,,,3,,167259.0,top_9.rst
top-9,e6b948a,tmc_top,sign-off (timing only),,,-2.0,3,,167259.0,top_9.rst
top-9,3ec8032,tmc_top,final views,+26.0,0,+9.3,3,0,167259.0,top_9.rst
top-9,3ec8032,tmc_top,flat timing,+17.2,0,+9.3,3,,167259.0,top_9.rst
tile-5,3ec8032,tmc_tile,sign-off,+5.3,0,+12.9,,0,7533.5,top_9.rst
tile-5,3ec8032,tmc_tile,sign-off (release bars),+5.3,0,+12.9,,0,7533.5,top_9.rst
top-9,3ec8032,tmc_top,sign-off (levels judged side by side),+13.1,0,+3.2,3,0,167259.0,top_9.rst
top-9,3ec8032,tmc_top,sign-off (release bars; record failed on power),+13.1,0,+3.2,3,0,167259.0,top_9.rst
tile-6,6b04c91,tmc_tile,synthesis,,,,,,3960.8,top_10.rst
tile-6,6b04c91,tmc_tile,final views,+9.6,0,+10.1,,,7533.5,top_10.rst
top-10-a,f21f783,tmc_top,clock tree,+28.9,0,,4,,167259.0,top_10.rst
top-10-b,f21f783+,tmc_top,clock tree,+18.2,0,,175,,167259.0,top_10.rst
top-10-c,f21f783+,tmc_top,clock tree,+30.5,0,,217,,167259.0,top_10.rst
top-10-d,f21f783+,tmc_top,clock tree,+17.2,0,,1,,167259.0,top_10.rst
top-10-e,f21f783+,tmc_top,clock tree,+19.7,0,,3,,167259.0,top_10.rst
top-10-f,f21f783+,tmc_top,clock tree,+20.4,0,,26,,167259.0,top_10.rst
top-10-g,f21f783+,tmc_top,clock tree,+25.4,0,,31,,167259.0,top_10.rst
top-10-h,c978a68,tmc_top,clock tree,+18.0,0,,0,,167259.0,top_10.rst
top-10-i,c978a68+,tmc_top,clock tree,+18.2,0,,1,,167259.0,top_10.rst
top-10-j,c978a68+,tmc_top,clock tree,+18.0,0,,3,,167259.0,top_10.rst
top-10,c978a68,tmc_top,final views,+5.6,0,+19.3,0,,167259.0,top_10.rst
top-10,c978a68,tmc_top,flat timing,-10.4,-37.9,+13.5,0,,167259.0,top_10.rst
top-10,70e96b3,tmc_top,final views,+14.2,0,+15.3,0,,167259.0,top_10.rst
top-10,70e96b3,tmc_top,flat timing,+12.1,0,+13.5,0,,167259.0,top_10.rst
tile-6,70e96b3,tmc_tile,sign-off,+11.1,0,+9.1,,0,7533.5,top_10.rst
top-10,70e96b3,tmc_top,sign-off (slack failed; stopped before its end),-1.0,-1.0,,0,,167259.0,top_10.rst
top-10,a05ca16,tmc_top,final views,+2.1,0,+17.1,0,,167259.0,top_10.rst
top-10,a05ca16,tmc_top,sign-off (timing only),+0.7,0,+7.2,0,,167259.0,top_10.rst
top-10,a05ca16,tmc_top,flat timing,+2.9,0,+13.5,0,,167259.0,top_10.rst
tile-6,a05ca16,tmc_tile,sign-off (make signoff from an empty folder; build lost),+11.1,0,+9.1,,0,7533.5,top_10.rst
top-10,a05ca16,tmc_top,sign-off (make signoff from an empty folder; build lost),+0.7,0,+7.2,0,0,167259.0,top_10.rst
tile-6,de2d1ac,tmc_tile,sign-off (make signoff from an empty folder),+11.1,0,+9.1,,0,7533.5,top_10.rst
top-10,de2d1ac,tmc_top,final views,+2.1,0,+17.1,0,,167259.0,top_10.rst
top-10,de2d1ac,tmc_top,sign-off (make signoff from an empty folder),+0.7,0,+7.2,0,0,167259.0,top_10.rst
top-10,de2d1ac,tmc_top,flat timing (make signoff),+2.9,0,+13.5,0,,167259.0,top_10.rst
tile-6,de2d1ac,tmc_tile,sign-off (release bars),+11.1,0,+9.1,,0,7533.5,top_10.rst
top-10,de2d1ac,tmc_top,sign-off (release bars),+0.7,0,+7.2,0,0,167259.0,top_10.rst
top-11-a,ebe53ff,tmc_top,clock tree,,,,2,,167259.0,top_11.rst
top-11-b,14dbb4c+,tmc_top,clock tree,,,,2,,167259.0,top_11.rst
top-11-c,14dbb4c+,tmc_top,clock tree,,,,19,,167259.0,top_11.rst
top-11-d,14dbb4c+,tmc_top,clock tree,,,,6,,167259.0,top_11.rst
top-11-e,14dbb4c+,tmc_top,clock tree,,,,2,,167259.0,top_11.rst
top-11-e,14dbb4c+,tmc_top,final views (diagnosis),+1.0,0,,2,0,167259.0,top_11.rst
top-11-f,14dbb4c+,tmc_top,clock tree,,,,2,,167259.0,top_11.rst
top-11-g,14dbb4c+,tmc_top,clock tree,,,,7,,167259.0,top_11.rst
top-11-h,14dbb4c+,tmc_top,clock tree,,,,1,,167259.0,top_11.rst
top-11-i,14dbb4c+,tmc_top,clock tree,,,,4,,167259.0,top_11.rst
top-11-j,14dbb4c+,tmc_top,clock tree,,,,5,,167259.0,top_11.rst
top-11-k,14dbb4c+,tmc_top,clock tree,,,,2,,167259.0,top_11.rst
top-11-l,14dbb4c+,tmc_top,clock tree,,,,5,,167259.0,top_11.rst
top-11,ebe53ff,tmc_top,final views,+10.0,0,+18.1,2,0,167259.0,top_11.rst
top-11,ebe53ff,tmc_top,sign-off (make signoff from an empty folder),+12.0,0,+8.2,2,0,167259.0,top_11.rst
top-11,8fc2422,tmc_top,flat timing (make signoff),+10.0,0,+13.5,2,,167259.0,top_11.rst
tile-6,ebe53ff,tmc_tile,sign-off (make signoff from an empty folder),+11.1,0,+9.1,,0,7533.5,top_11.rst
