run,commit,stage reached,WNS ps,TNS ns,hold WNS ps,overflow,DRC,area um2,note
trial-1,uncommitted RTL of the first landing day,place,-36.8,-25.5,not timed,not routed,not routed,41081,PMT_ENTRIES 24; RTL elaborated with --allow-use-before-declare outside the flow
place-2,24880c0,place,-38.3,-9.43,not timed,not routed,not routed,41267,PMT_ENTRIES 16; ideal clocks at SS with 5% OCV and 30 ps uncertainty
