# a term with a layer and no value, which the check must reject before any tool runs
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1.00000E-10
set_layer_rc -layer M2 -resistance 5.58174E-02 -capacitance 2.04759E-01
set_layer_rc -layer M3 -resistance 4.55116E-02 -capacitance 1.81528E-01
set_layer_rc -layer M4 -resistance 2.76861E-02 -capacitance 2.17186E-01
set_layer_rc -layer M5 -resistance 2.38506E-02 -capacitance 1.88855E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
set_layer_rc -via V1 -resistance 1.720E-02
set_layer_rc -via V2 -resistance 1.720E-02
set_layer_rc -via V3 -resistance 1.720E-02
set_layer_rc -via V4 -resistance 1.180E-02
set_layer_rc -via V5 -resistance 1.180E-02
set_layer_rc -via V6 -resistance 8.200E-03
set_layer_rc -via V7 -resistance 8.200E-03
set_layer_rc -via V8 -resistance 6.300E-03
set coupling_c {M2 -2.32169E-02 M3 7.18409E-02 M4 6.87046E-02 M5 1.04155E-01}
set coupling_usage {M2 8.27183E-01 M3 8.08898E-01 M4 7.56466E-01 M5 7.65356E-01}
set runs_c {M2 1.28471E-01 M3 6.90019E-02 M4 7.99362E-02 M5}
set runs_usage {M2 4.62337E-01 M3 6.11006E-01 M4 4.62108E-01 M5 4.34353E-01}
set adjacent_c {M2 9.22981E-02 M3 5.69966E-02 M4 4.67358E-02 M5 6.52921E-02}
set adjacent_usage {M2 7.67322E-01 M3 7.28306E-01 M4 7.24995E-01 M5 7.47023E-01}
set pin_c -5.16083E-02
