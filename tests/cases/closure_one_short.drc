violation type: Short
	srcs: net1 net2
	bbox = ( 10.0, 10.0 ) - ( 10.1, 10.1 ) on Layer M3
