run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization_pct,note
r01,19df775,synthesis,-1.956,-278.008,,,,310448,32196,,first full synthesis at 8 lanes; slack by ideal clocks and fan-out wires before repair
r02,bb92c0e,synthesis,-1.623,,,,,312408,32070,,RTL with registered interpolator taps; 5282 registers
r03,78700c6,global placement,0.215,0.000,,,,402476,39544,47.3,floorplan growth 1.10; utilization check failed at 49.0% projected
r04,9467e08,detailed placement,0.104,0.000,0.376,8788,,402990,39849,45.4,floorplan growth 1.14 and spares sized to 2%; trial global route -0.03 ns
r05,e65ec0f,detailed placement,0.756,0.000,0.376,9240,,408567,39838,46.0,setup repair with 0.15 ns margin; trial global route +0.55 ns
r06,4677920,detailed placement,0.791,0.000,0.376,9076,,411599,40233,46.3,compact spare clusters (1290 spares at global placement); trial global route +0.67 ns
r07,a70200f,detailed placement,0.743,0.000,0.269,7325,,406546,39990,45.8,spares legalized before repair and a second repair after setup repair; no slew or load violation; trial global route +0.63 ns
