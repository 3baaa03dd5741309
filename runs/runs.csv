run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit_note
bank-01,lsf_bank,placed,0.026,0.000,-0.008,0,,3346.3,20641,first full-size placement; ideal clocks; drc not run
bank-02,lsf_bank,placed,0.052,0.000,-0.008,0,,3380.4,20780,RTL update and channel fix; ideal clocks; drc not run
