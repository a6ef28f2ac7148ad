# the kit's values with every capacitance halved, which the check must reject
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 5.00000E-11
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 9.22710E-02
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 7.69775E-02
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 9.47170E-02
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 8.57965E-02
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 8.80730E-02
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 7.35150E-02
