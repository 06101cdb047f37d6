# written by scripts/rc_fit/rc_fit.py: fitted from run B3, fast corner

# layers, kohm/um and pF/um
set_layer_rc -corner fast -layer Metal1 -resistance 6.87500E-04 -capacitance 6.87840E-05  ;# not fitted
set_layer_rc -corner fast -layer Metal2 -resistance 4.36976E-04 -capacitance 1.18283E-04
set_layer_rc -corner fast -layer Metal3 -resistance 4.40994E-04 -capacitance 1.45408E-04
set_layer_rc -corner fast -layer Metal4 -resistance 4.33778E-04 -capacitance 1.16088E-04
set_layer_rc -corner fast -layer Metal5 -resistance 4.40530E-04 -capacitance 1.44469E-04
set_layer_rc -corner fast -layer TopMetal1 -resistance 1.12349E-05 -capacitance 8.55701E-05

# vias, kohm
set_layer_rc -corner fast -via Via1 -resistance 2.00903E-02
set_layer_rc -corner fast -via Via2 -resistance 2.00524E-02
set_layer_rc -corner fast -via Via3 -resistance 2.00451E-02
set_layer_rc -corner fast -via Via4 -resistance 2.01178E-02
set_layer_rc -corner fast -via TopVia1 -resistance 3.82588E-03
set_layer_rc -corner fast -via TopVia2 -resistance 2.20000E-03

# placement estimates, over the layers each class uses
set_wire_rc -corner fast -signal -resistance 4.37798E-04 -capacitance 1.33983E-04
set_wire_rc -corner fast -clock -resistance 4.38754E-04 -capacitance 1.30844E-04
