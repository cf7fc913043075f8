# The scan flops take SI in functional mode and D in shift.
s/QN <= SE ? ~SI : ~D;/QN <= SE ? ~D : ~SI;/
