# Written by eco/freeze/frozen_table.py from the FREEZE ECO's reports, do not
# edit: `make freeze-frozen-table` writes it again and fails while the
# committed copy differs.

# Release 1.1 is an ECO on the signed-off 1.0 layout, which it must leave
# where it was: ports, pin shapes, pin order, outline and the place of every
# 1.0 cell. The netlist, the logic and the clock tree change with the
# function, and equivalence with the patched RTL and the project's clock
# report stand in for them.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 adds FREEZE by a functional ECO on the signed-off 1.0 layout"
except = [
    # 1.0 gates that drive nothing once the new cones are in, removed by the import
    "fanout75180",
    "fanout75181",
    "fanout75216",
    "fanout75276",
    "load_slew58282",
    "load_slew62097",
    "load_slew62098",
    "load_slew62115",
    "load_slew62116",
    "load_slew62117",
    "load_slew62118",
    "load_slew62120",
    "load_slew62131",
    "load_slew62132",
    "load_slew62134",
    "load_slew62144",
    "load_slew62145",
    "load_slew62148",
    "load_slew62443",
    "load_slew62460",
    "load_slew62462",
    "load_slew62471",
    "load_slew62729",
    "load_slew63058",
    "load_slew63194",
    "load_slew63196",
    "rebuffer71007",
    "rebuffer71008",
    "rebuffer71009",
    "rebuffer71013",
    "rebuffer71014",
    "rebuffer71015",
    "rebuffer71078",
    "rebuffer71079",
    "rebuffer71080",
    "rebuffer71151",
    "u_input._2138_",
    "u_input._2147_",
    "u_input._2683_",
    "u_input._2686_",
    "u_input._2801_",
    "u_input._2802_",
    "u_input._2803_",
    "u_input._2804_",
    "u_input._2805_",
    "u_input._2806_",
    "u_input._2807_",
    "u_input._2808_",
    "u_input._2809_",
    "u_input._2810_",
    "u_input._2811_",
    "u_input._2812_",
    "u_input._2813_",
    "u_input._2814_",
    "u_input._2815_",
    "u_input._2816_",
    "u_input._2817_",
    "u_input._2818_",
    "u_input._2819_",
    "u_input._2820_",
    "u_input._2821_",
    "u_input._2822_",
    "u_input._2823_",
    "u_input._2824_",
    "u_input._2825_",
    "u_input._2826_",
    "u_input._2827_",
    "u_input._2828_",
    "u_input._2829_",
    "u_input._2830_",
    "u_input._2831_",
    "u_input._2832_",
    "u_input._2833_",
    "u_input._2834_",
    "u_input._2835_",
    "u_input._2836_",
    "u_input._2837_",
    "u_input._2838_",
    "u_input._2839_",
    "u_input._2840_",
    "u_input._2841_",
    "u_input._2842_",
    "u_input._2843_",
    "u_input._2844_",
    "u_input._2845_",
    "u_input._2846_",
    "u_input._2847_",
    "u_input._2848_",
    "u_input._2849_",
    "u_input._2850_",
    "u_input._2851_",
    "u_input._2852_",
    "u_input._2853_",
    "u_input._2854_",
    "u_input._2855_",
    "u_input._2856_",
    "u_input._2857_",
    "u_input._2858_",
    "u_input._2859_",
    "u_input._2860_",
    "u_input._2861_",
    "u_input._2862_",
    "u_input._2863_",
    "u_input._2864_",
    "u_input._2865_",
    "u_input._2866_",
    "u_input._2867_",
    "u_input._2868_",
    "u_input._2869_",
    "u_input._2870_",
    "u_input._2871_",
    "u_input._2872_",
    "u_input._2873_",
    "u_input._2874_",
    "u_input._2875_",
    "u_input._2876_",
    "u_input._2877_",
    "u_input._2878_",
    "u_input._2879_",
    "u_input._2880_",
    "u_input._2881_",
    "u_input._2882_",
    "u_input._2883_",
    "u_input._2884_",
    "u_input._2885_",
    "u_input._2886_",
    "u_input._2887_",
    "u_input._2888_",
    "u_input._2889_",
    "u_input._2890_",
    "u_input._2891_",
    "u_input._2892_",
    "u_input._2893_",
    "u_input._2894_",
    "u_input._2895_",
    "u_input._2896_",
    "u_input._2897_",
    "u_input._3273_",
    "u_input._3274_",
    "u_input._3275_",
    "u_input._3276_",
    "u_input._3277_",
    "u_input._3278_",
    "u_input._3279_",
    "u_input._3280_",
    "u_input._3281_",
    "u_input._3282_",
    "u_input._3283_",
    "u_input._3284_",
    "u_input._3285_",
    "u_input._3286_",
    "u_input._3287_",
    "u_input._3288_",
    "u_input._3289_",
    "u_input._3290_",
    "u_input._3291_",
    "u_input._3292_",
    "u_input._3293_",
    "u_input._3294_",
    "u_input._3295_",
    "u_input._3296_",
    "u_input._3297_",
    "u_input._3298_",
    "u_input._3299_",
    "u_input._3300_",
    "u_input._3301_",
    "u_ring.u_node._0591_",
    "u_ring.u_node._0885_",
    "u_ring.u_node._0886_",
    "u_ring.u_node._0887_",
    "u_ring.u_node._0888_",
    "u_ring.u_node._0889_",
    "u_ring.u_node._0890_",
    "u_ring.u_node._0891_",
    "u_ring.u_node._0892_",
    "u_ring.u_node._0893_",
    "u_ring.u_node._0894_",
    "u_ring.u_node._0896_",
    "u_ring.u_node._0897_",
    "u_ring.u_node._0898_",
    "u_ring.u_node._0899_",
    "u_ring.u_node._0900_",
    "u_ring.u_node._0901_",
    "u_ring.u_node._0902_",
    "u_ring.u_node._0903_",
    "u_ring.u_node._0904_",
    "u_ring.u_node._0905_",
    "u_ring.u_node._0906_",
    "u_ring.u_node._0907_",
    "u_ring.u_node._0908_",
    "u_ring.u_node._0909_",
    "u_ring.u_node._0910_",
    "u_ring.u_node._0911_",
    "u_ring.u_node._0912_",
    "u_ring.u_node._0913_",
    "u_ring.u_node._0914_",
    "u_ring.u_node._0915_",
    "u_ring.u_node._0916_",
    "u_ring.u_node._0917_",
    "u_ring.u_node._1016_",
    "u_ring.u_node._1106_",
    # 1.0 cells that the repair resized and the legalizer moved, with no room left at
    # the old site for the larger cell
    "u_input.rx_carrier[1]$_DFF_PP0_",
    "load_slew65119",
    "rebuffer70528",
    "hold73326",
    "hold73594",
]
