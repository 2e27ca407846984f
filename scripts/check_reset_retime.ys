# ----------------------------------------------------------------------------
# check_reset_retime.ys  Resets reach synchronous logic only retimed
# ----------------------------------------------------------------------------
# Run after the top's RTL, partitions included, and blackbox models of the
# kit cells and macros have been read with read_slang. Fails when the
# synchronous reset, enable or data input of a flop, or an input of a clock
# gate or macro, is reached through logic from a reset port or from a flop
# with an asynchronous reset, or from a retimed reset of another clock.

# ----------------------------------------------------------------------------
# Netlist in functional mode
# ----------------------------------------------------------------------------

hierarchy -top meerkat_wrf
proc
flatten
opt_clean

# Scan and the reset bypass held off
delete -port meerkat_wrf/test_mode meerkat_wrf/scan_en
connect -set test_mode 1'b0
connect -set scan_en 1'b0
opt_expr
opt_clean

# ----------------------------------------------------------------------------
# Flops, clock domains and endpoints
# ----------------------------------------------------------------------------

select -set flops t:$dff t:$adff t:$dffe t:$adffe t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre t:$aldff t:$aldffe t:$dlatch
select -set async t:$adff t:$adffe t:$dffsr t:$dffsre t:$aldff t:$aldffe
select -set boxes t:ICGx1_ASAP7_75t_R t:fakeram_256x128 t:fakeram7_64x256
select -assert-min 1 @async
select -assert-min 1 @boxes

# Cells clocked from each port, through clock gates
select -set core_tree w:clk_core %co*:+ICGx1_ASAP7_75t_R[CLK,GCLK]:+$dff,$adff,$dffe,$adffe,$dlatch[CLK,EN]:+fakeram_256x128,fakeram7_64x256[clk]
select -set lite_tree w:clk_lite %co*:+ICGx1_ASAP7_75t_R[CLK,GCLK]:+$dff,$adff,$dffe,$adffe,$dlatch[CLK,EN]
select -set fabric_tree w:clk_fabric %co*:+ICGx1_ASAP7_75t_R[CLK,GCLK]:+$dff,$adff,$dffe,$adffe,$dlatch[CLK,EN]
select -set core_cells @core_tree @flops @boxes %u %i
select -set lite_cells @lite_tree @flops @boxes %u %i
select -set fabric_cells @fabric_tree @flops @boxes %u %i
select -assert-min 1 @core_cells
select -assert-min 1 @lite_cells
select -assert-min 1 @fabric_cells

# Retiming flops: no asynchronous reset, input wired straight to the output
# of an asynchronous stage or of an earlier retiming flop
select -set async_q @async %x:+[Q] @async %d
select -set retime1 @async_q %co:+$dff[D] t:$dff %i
select -set retime1_q @retime1 %x:+[Q] @retime1 %d
select -set retime2 @retime1_q %co:+$dff[D] t:$dff %i
select -set retime2_q @retime2 %x:+[Q] @retime2 %d
select -set retime3 @retime2_q %co:+$dff[D] t:$dff %i
select -set retimed @retime1 @retime2 @retime3 %u %u
log Asynchronous stages and retiming flops:
select -count @async
select -count @retimed

# Cells fed through logic from a set of nets: flop inputs, clock gate
# enables and every input of a macro
select -set reached_by_raw w:rst_core_n w:rst_lite_n w:rst_fabric_n @async_q %u %u %u %coe* %co:+$dff,$adff,$dffe,$adffe,$dlatch[D,EN]:+ICGx1_ASAP7_75t_R[ENA]:+fakeram_256x128,fakeram7_64x256

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Not retimed: a reset port or an asynchronous stage
select -set unretimed @reached_by_raw @flops @boxes %u %i @async %d @retime1 %d
log -push
log Reset used before it is retimed:
select -list @unretimed
log -pop
select -assert-none @unretimed

# Retimed in another clock
select -set core_retimed @retimed @core_cells %i %x:+[Q] @flops %d
select -set lite_retimed @retimed @lite_cells %i %x:+[Q] @flops %d
select -set fabric_retimed @retimed @fabric_cells %i %x:+[Q] @flops %d
select -assert-min 1 @core_retimed
select -assert-min 1 @lite_retimed
select -assert-min 1 @fabric_retimed
select -set core_foreign @core_retimed %coe* %co:+$dff,$adff,$dffe,$adffe,$dlatch[D,EN]:+ICGx1_ASAP7_75t_R[ENA]:+fakeram_256x128,fakeram7_64x256 @flops @boxes %u %i @core_cells %d
select -set lite_foreign @lite_retimed %coe* %co:+$dff,$adff,$dffe,$adffe,$dlatch[D,EN]:+ICGx1_ASAP7_75t_R[ENA]:+fakeram_256x128,fakeram7_64x256 @flops @boxes %u %i @lite_cells %d
select -set fabric_foreign @fabric_retimed %coe* %co:+$dff,$adff,$dffe,$adffe,$dlatch[D,EN]:+ICGx1_ASAP7_75t_R[ENA]:+fakeram_256x128,fakeram7_64x256 @flops @boxes %u %i @fabric_cells %d
log Reset retimed in another clock:
select -list @core_foreign @lite_foreign @fabric_foreign %u %u
select -assert-none @core_foreign @lite_foreign @fabric_foreign %u %u

log Resets retimed in their own clock: PASS
