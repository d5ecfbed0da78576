# Synthesis of the change's logic to the kit's cells; make fills in the Liberty file and the output
read_verilog eco/eco1/logic.v
synth -top eco1_logic -flatten
abc -liberty %LIBERTY% -D 8695
opt_clean -purge
stat -liberty %LIBERTY%
write_verilog -noattr %OUTPUT%
