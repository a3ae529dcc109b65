set signal_layer_max TopMetal1
set macro_rows {
    {RM_IHPSG13_1P_512x32_c2_bm_bist R0 top}
    {RM_IHPSG13_1P_512x16_c2_bm_bist R0 below_channel}
    {RM_IHPSG13_1P_256x16_c2_bm_bist R0 bottom}
}
