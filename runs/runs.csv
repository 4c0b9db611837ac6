run,date,commit,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,cell area um2,note
trial-synthesis,2026-12-22,3270921,synthesis,-0.61,,,,,,"layout estimate of the synthesis tool at CLS_WINDOW 16; 22,498 cells; window chosen"
first-placement,2026-12-22,f9b4270,placement,-0.11,,0.27,0,,299462,"CLS_WINDOW 8, ideal clocks, 19,733 cells, utilization 45.7%, centre density 55.9% with padding"
