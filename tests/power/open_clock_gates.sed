# Ties the test enable of every clock gate in a netlist high, so that no gate ever closes
/^ ICG/,/;$/ s/\.SE\([^)]*\)/.SE(1'b1)/
