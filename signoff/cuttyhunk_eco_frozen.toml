# Frozen parts of the ECO layout, against the database of release 1.0
# Written by flow/eco_frozen.py from the start and final DEF; make eco-frozen compares it with a new one.
# 16 released cells were resized in place and need no entry.

[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    # gates whose only loads were the replaced cones, removed by the edit (637)
    "_036391_",
    "_036392_",
    "_036469_",
    "_036924_",
    "_039187_",
    "_039188_",
    "_039189_",
    "_039192_",
    "_039391_",
    "_039392_",
    "_039396_",
    "_040110_",
    "_041392_",
    "_041487_",
    "_041654_",
    "_041655_",
    "_041656_",
    "_041657_",
    "_041658_",
    "_041659_",
    "_041660_",
    "_041661_",
    "_041662_",
    "_041663_",
    "_041664_",
    "_041665_",
    "_041666_",
    "_041667_",
    "_041669_",
    "_041670_",
    "_041672_",
    "_041673_",
    "_041674_",
    "_041675_",
    "_041677_",
    "_041678_",
    "_041679_",
    "_041680_",
    "_041681_",
    "_041682_",
    "_041683_",
    "_041684_",
    "_041685_",
    "_041686_",
    "_041687_",
    "_041688_",
    "_041689_",
    "_041690_",
    "_041691_",
    "_041692_",
    "_041693_",
    "_041694_",
    "_041695_",
    "_041696_",
    "_041697_",
    "_041698_",
    "_041699_",
    "_041700_",
    "_042622_",
    "_042624_",
    "_042625_",
    "_042626_",
    "_042627_",
    "_042628_",
    "_042637_",
    "_042638_",
    "_042639_",
    "_042640_",
    "_042641_",
    "_042643_",
    "_042644_",
    "_042649_",
    "_042650_",
    "_042651_",
    "_042652_",
    "_042655_",
    "_042656_",
    "_042657_",
    "_043499_",
    "_043500_",
    "_043501_",
    "_043502_",
    "_043506_",
    "_043622_",
    "_043643_",
    "_043644_",
    "_043645_",
    "_043646_",
    "_043649_",
    "_043650_",
    "_043652_",
    "_043653_",
    "_043654_",
    "_043655_",
    "_043656_",
    "_043657_",
    "_043661_",
    "_043662_",
    "_043664_",
    "_043665_",
    "_043666_",
    "_043667_",
    "_043668_",
    "_043669_",
    "_043670_",
    "_043671_",
    "_043673_",
    "_043674_",
    "_043675_",
    "_043676_",
    "_043680_",
    "_043681_",
    "_043688_",
    "_043689_",
    "_043691_",
    "_043757_",
    "_043810_",
    "_043812_",
    "_043834_",
    "_043835_",
    "_043837_",
    "_043838_",
    "_043839_",
    "_043840_",
    "_043842_",
    "_043843_",
    "_043844_",
    "_043847_",
    "_043848_",
    "_043849_",
    "_043852_",
    "_043853_",
    "_043854_",
    "_043856_",
    "_043857_",
    "_043858_",
    "_043859_",
    "_043860_",
    "_043861_",
    "_043864_",
    "_043865_",
    "_043866_",
    "_043867_",
    "_043871_",
    "_043872_",
    "_043957_",
    "_043958_",
    "_043959_",
    "_043960_",
    "_043964_",
    "_043965_",
    "_043966_",
    "_043967_",
    "_043971_",
    "_043972_",
    "_043973_",
    "_043977_",
    "_043980_",
    "_043981_",
    "_043984_",
    "_043985_",
    "_043986_",
    "_043987_",
    "_043988_",
    "_043989_",
    "_043990_",
    "_043991_",
    "_043994_",
    "_043995_",
    "_043996_",
    "_043997_",
    "_043998_",
    "_043999_",
    "_044000_",
    "_044001_",
    "_044002_",
    "_044003_",
    "_044004_",
    "_044005_",
    "_044007_",
    "_044008_",
    "_044009_",
    "_044010_",
    "_044011_",
    "_044012_",
    "_044013_",
    "_044014_",
    "_044015_",
    "_044016_",
    "_044019_",
    "_044020_",
    "_044022_",
    "_044024_",
    "_044025_",
    "_044026_",
    "_044029_",
    "_044030_",
    "_044031_",
    "_044032_",
    "_044033_",
    "_044034_",
    "_044035_",
    "_044040_",
    "_044041_",
    "_044042_",
    "_044043_",
    "_044044_",
    "_044045_",
    "_044046_",
    "_044052_",
    "_044053_",
    "_044054_",
    "_044055_",
    "_044056_",
    "_044057_",
    "_044058_",
    "_044059_",
    "_044064_",
    "_044065_",
    "_044066_",
    "_044067_",
    "_044068_",
    "_044069_",
    "_044073_",
    "_044074_",
    "_044075_",
    "_044076_",
    "_044077_",
    "_044078_",
    "_044079_",
    "_044082_",
    "_044083_",
    "_044084_",
    "_044085_",
    "_044086_",
    "_044087_",
    "_044088_",
    "_044091_",
    "_044093_",
    "_044094_",
    "_044095_",
    "_044096_",
    "_044097_",
    "_044220_",
    "_044264_",
    "_044265_",
    "_044266_",
    "_044267_",
    "_044271_",
    "_044272_",
    "_044273_",
    "_044274_",
    "_044275_",
    "_044276_",
    "_044277_",
    "_044278_",
    "_044279_",
    "_044280_",
    "_044281_",
    "_044282_",
    "_044284_",
    "_044285_",
    "_044286_",
    "_044287_",
    "_044288_",
    "_044289_",
    "_044290_",
    "_044291_",
    "_044292_",
    "_044293_",
    "_044294_",
    "_044295_",
    "_044296_",
    "_044297_",
    "_044298_",
    "_044301_",
    "_044302_",
    "_044303_",
    "_044304_",
    "_044305_",
    "_044307_",
    "_044308_",
    "_044309_",
    "_044310_",
    "_044311_",
    "_044312_",
    "_044314_",
    "_044315_",
    "_044316_",
    "_044318_",
    "_044319_",
    "_044320_",
    "_044321_",
    "_044322_",
    "_044326_",
    "_044327_",
    "_044328_",
    "_044329_",
    "_044333_",
    "_044334_",
    "_044335_",
    "_044336_",
    "_044337_",
    "_044341_",
    "_044342_",
    "_044344_",
    "_044348_",
    "_044349_",
    "_044350_",
    "_044351_",
    "_044354_",
    "_044355_",
    "_044356_",
    "_044357_",
    "_044358_",
    "_044362_",
    "_044363_",
    "_044366_",
    "_044367_",
    "_044368_",
    "_044369_",
    "_044372_",
    "_044373_",
    "_044383_",
    "_044387_",
    "_044389_",
    "_044390_",
    "_044394_",
    "_044395_",
    "_044396_",
    "_044397_",
    "_044399_",
    "_044400_",
    "_044403_",
    "_044404_",
    "_044405_",
    "_044406_",
    "_044407_",
    "_044409_",
    "_044410_",
    "_044411_",
    "_044412_",
    "_044413_",
    "_044414_",
    "_044415_",
    "_044416_",
    "_044418_",
    "_044419_",
    "_044420_",
    "_044421_",
    "_044422_",
    "_044423_",
    "_044424_",
    "_044425_",
    "_044427_",
    "_044428_",
    "_044429_",
    "_044430_",
    "_044434_",
    "_044436_",
    "_044460_",
    "_044501_",
    "_044502_",
    "_044504_",
    "_044505_",
    "_044511_",
    "_044512_",
    "_044513_",
    "_044514_",
    "_044518_",
    "_044519_",
    "_044520_",
    "_044521_",
    "_044522_",
    "_044523_",
    "_044524_",
    "_044525_",
    "_044526_",
    "_044527_",
    "_044531_",
    "_044532_",
    "_044536_",
    "_044537_",
    "_044538_",
    "_044543_",
    "_044544_",
    "_044545_",
    "_044549_",
    "_044550_",
    "_044551_",
    "_044555_",
    "_044556_",
    "_044557_",
    "_044558_",
    "_044559_",
    "_044564_",
    "_044565_",
    "_044570_",
    "_044571_",
    "_044572_",
    "_044573_",
    "_044577_",
    "_044578_",
    "_044579_",
    "_044582_",
    "_044583_",
    "_045087_",
    "_045088_",
    "_045090_",
    "_045091_",
    "_045092_",
    "_045093_",
    "_045094_",
    "_045095_",
    "_045096_",
    "_045097_",
    "_045098_",
    "_045099_",
    "_045100_",
    "_045101_",
    "_045102_",
    "_045103_",
    "_045104_",
    "_045105_",
    "_045106_",
    "_045107_",
    "_045108_",
    "_045117_",
    "_045118_",
    "_045119_",
    "_045120_",
    "_045121_",
    "_045128_",
    "_045129_",
    "_045133_",
    "_045134_",
    "_045141_",
    "_045142_",
    "_045151_",
    "_045152_",
    "_045156_",
    "_045157_",
    "_045163_",
    "_045164_",
    "_045168_",
    "_045169_",
    "_045262_",
    "_045263_",
    "_045264_",
    "_045265_",
    "_045266_",
    "_045267_",
    "_045268_",
    "_045269_",
    "_045270_",
    "_045271_",
    "_045272_",
    "_045273_",
    "_045274_",
    "_045275_",
    "_045276_",
    "_045277_",
    "_045278_",
    "_045279_",
    "_045280_",
    "_045281_",
    "_045282_",
    "_045283_",
    "_045284_",
    "_045285_",
    "_045286_",
    "_045289_",
    "_045290_",
    "_045291_",
    "_045292_",
    "_045293_",
    "_045297_",
    "_045298_",
    "_045304_",
    "_045305_",
    "_045311_",
    "_045312_",
    "_045317_",
    "_045318_",
    "_045325_",
    "_045326_",
    "_045330_",
    "_045331_",
    "_045336_",
    "_045337_",
    "_045338_",
    "_045403_",
    "_045404_",
    "_045405_",
    "_045406_",
    "_045407_",
    "_045408_",
    "_045409_",
    "_045410_",
    "_045411_",
    "_045412_",
    "_045413_",
    "_045414_",
    "_045415_",
    "_045416_",
    "_045417_",
    "_045418_",
    "_045419_",
    "_045420_",
    "_045421_",
    "_045422_",
    "_045423_",
    "_045424_",
    "_045425_",
    "_045426_",
    "_045427_",
    "_045428_",
    "_045429_",
    "_045430_",
    "_045434_",
    "_045435_",
    "_045441_",
    "_045442_",
    "_045448_",
    "_045449_",
    "_045455_",
    "_045456_",
    "_045460_",
    "_045461_",
    "_045465_",
    "_045466_",
    "_045472_",
    "_045473_",
    "_045479_",
    "_045480_",
    "_064419_",
    "_064474_",
    "_064475_",
    "_064526_",
    "_064527_",
    "_064543_",
    "_064544_",
    "_064865_",
    "_064867_",
    "_064869_",
    "_064871_",
    "fanout18294",
    "fanout21593",
    "fanout21604",
    "fanout21613",
    "fanout21614",
    "fanout21615",
    "fanout23107",
    "fanout23109",
    "fanout23116",
    "fanout23117",
    "fanout23119",
    "fanout23181",
    "fanout23182",
    "rebuffer10001",
    "rebuffer10002",
    "rebuffer10004",
    "rebuffer10008",
    "rebuffer10054",
    "rebuffer10058",
    "rebuffer10063",
    "rebuffer10064",
    "rebuffer10065",
    "rebuffer10066",
    "rebuffer14197",
    "rebuffer14198",
    "rebuffer14200",
    "rebuffer14210",
    "rebuffer14211",
    "rebuffer14238",
    "rebuffer14239",
    "rebuffer14240",
    "rebuffer15072",
    "rebuffer15108",
    "rebuffer15112",
    "rebuffer15114",
    "rebuffer15134",
    "rebuffer15297",
    "rebuffer15299",
    "rebuffer15300",
    "rebuffer19441",
    "rebuffer19442",
    "rebuffer19462",
    "rebuffer19465",
    "rebuffer19473",
    "rebuffer19474",
    "rebuffer19475",
    "rebuffer19476",
    "rebuffer19477",
    "rebuffer19478",
    "rebuffer19479",
    "rebuffer19480",
    "rebuffer19481",
    "rebuffer19970",
    "rebuffer9866",
    "rebuffer9867",
    "rebuffer9868",
    "rebuffer9869",
    "rebuffer9870",
    "rebuffer9871",
    "rebuffer9875",
    "rebuffer9876",
    "rebuffer9877",
    "rebuffer9878",
    "rebuffer9881",
    "rebuffer9882",
    "rebuffer9883",
    "rebuffer9884",
    "rebuffer9885",
    "rebuffer9887",
    "rebuffer9893",
    "rebuffer9895",
    "rebuffer9896",
    "rebuffer9897",
    "rebuffer9900",
    "rebuffer9901",
    "rebuffer9902",
    "rebuffer9905",
    "rebuffer9993",
    "rebuffer9994",
    "rebuffer9995",
    "rebuffer9996",
    "rebuffer9997",
    "remap19752",
    "remap19772",
    "remap19773",
    "remap19774",
    "remap19775",
    "remap19815",
    "remap19816",
    "remap19825",
    "remap19826",
    # released cells that repair resized and legalization then moved (6)
    "_036383_",
    "_036457_",
    "_039154_",
    "_039179_",
    "fanout23143",
    "rebuffer5125",
]
reason = "The ECO of release 1.1 replaces the cones of the lane ingress registers whose function the patch changed. The gates that fed only the old cones drive nothing and are removed, and repair resizes released cells on the setup paths that the new cones lengthened, moving a resized cell only where it no longer fits. Every other released cell keeps its master and place."
