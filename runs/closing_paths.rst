Worst paths of the closing run
==============================

The excerpts below come from the timing reports of signoff-7cb1493
(build/signoff_full/timing/MODE/CORNER), one line a path: slack in ps,
startpoint and endpoint. Paths into a bank or a register file are estimates,
because the macros have typical-only views.

Setup at SS, func
-----------------

The transmit outputs bind, on the forwarded clock's own edge (multicycle 0
and -1). The worst path that ends at a register has +25.8 ps, from the input
lp_rsp_ready to u_local.reply_entry[0][13].

::

   2.8  g_lane[1].u_tx.tx_data[4]$_SDFF_PN0_ -> tx1_data[4]
   3.8  g_lane[1].u_tx.tx_data[5]$_SDFF_PN0_ -> tx1_data[5]
   4.4  g_lane[1].u_tx.tx_data[11]$_SDFF_PN0_ -> tx1_data[11]
   5.5  g_lane[1].u_tx.tx_data[0]$_SDFF_PN0_ -> tx1_data[0]
   5.6  g_lane[0].u_tx.tx_valid$_SDFF_PN0_ -> tx0_valid

Hold at FF, func
----------------

::

   5.1  g_source[1].g_queue[1].u_queue.write_select[3]$_SDFFE_PN0P_ -> g_source[2].g_queue[3].u_queue.g_entry[3].value[20]$_DFF_P_
   5.6  g_source[0].u_reorder.head_select[26]$_SDFFE_PN0P_ -> g_source[0].g_queue[0].u_queue.g_entry[2].value[14]$_DFF_P_
   5.6  u_bus.stage2[26]$_DFF_P_ -> g_source[1].g_queue[2].u_queue.g_entry[1].value[35]$_DFF_P_
   6.0  g_source[2].u_front_end.stage_data[16]$_DFFE_PP_ -> g_source[2].g_queue[1].u_queue.g_entry[2].value[76]$_DFF_P_
   6.2  g_source[0].u_front_end.stage_data[0]$_SDFFCE_PP0P_ -> g_source[0].u_front_end.held_bank[0]$_DFFE_PP_

Hold at FF, shift
-----------------

The receive capture flops of lane 0 bind, behind the delay cells that the
tree stage sizes for the lane's spread.

::

   4.7  rx0_data[56] (input port clocked by rx_lclk0) -> g_lane[0].u_rx.u_write.data_captured[56]$_DFF_P_
   4.7  rx0_data[58] (input port clocked by rx_lclk0) -> g_lane[0].u_rx.u_write.data_captured[58]$_DFF_P_
   4.8  rx0_data[60] (input port clocked by rx_lclk0) -> g_lane[0].u_rx.u_write.data_captured[60]$_DFF_P_
   4.9  rx0_data[57] (input port clocked by rx_lclk0) -> g_lane[0].u_rx.u_write.data_captured[57]$_DFF_P_
   5.0  rx0_data[55] (input port clocked by rx_lclk0) -> g_lane[0].u_rx.u_write.data_captured[55]$_DFF_P_

TT
--

Setup at TT is +12.9 ps (tx1_data[4]) and hold +11.6 ps, from
g_source[0].u_reorder.head_select[26] to
g_source[0].g_queue[0].u_queue.g_entry[2].value[14].
