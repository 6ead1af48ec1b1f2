# written by make frozen_except from the lists of the func_eco stage
[frozen]
except = [
  "_34912_",
  "_34914_",
  "_34915_",
  "_34917_",
  "_34918_",
  "_34919_",
  "_34920_",
  "_34925_",
  "_34926_",
  "_34931_",
  "_34932_",
  "_34933_",
  "_34934_",
  "_34935_",
  "_34937_",
  "_34939_",
  "_34940_",
  "_34941_",
  "_34945_",
  "_34946_",
  "_34949_",
  "_34950_",
  "_34951_",
  "_34955_",
  "_34956_",
  "_34958_",
  "_34959_",
  "_34960_",
  "_34964_",
  "_34965_",
  "_34968_",
  "_34969_",
  "_34972_",
  "_34973_",
  "_34976_",
  "_34977_",
  "_34980_",
  "_34981_",
  "_34984_",
  "_34985_",
  "_34986_",
  "_34987_",
  "_34988_",
  "_34989_",
  "_34991_",
  "_34994_",
  "_34996_",
  "_34997_",
  "_34998_",
  "_34999_",
  "_35000_",
  "_35001_",
  "_35002_",
  "_35003_",
  "_35004_",
  "_35005_",
  "_35006_",
  "_35007_",
  "_35008_",
  "_35009_",
  "_35010_",
  "_35011_",
  "_35013_",
  "_35014_",
  "_35015_",
  "_35017_",
  "_35018_",
  "_35019_",
  "_35021_",
  "_35022_",
  "_35023_",
  "_35025_",
  "_35026_",
  "_35027_",
  "_35029_",
  "_35030_",
  "_35031_",
  "_35032_",
  "_35573_",
  "_35574_",
  "_35577_",
  "_35578_",
  "_35581_",
  "_35582_",
  "_35585_",
  "_35586_",
  "_35589_",
  "_35590_",
  "_35591_",
  "_35592_",
  "_35593_",
  "_35594_",
  "_35595_",
  "_35596_",
  "_35597_",
  "_35598_",
  "_35600_",
  "_35601_",
  "_35602_",
  "_35604_",
  "_35605_",
  "_35606_",
  "_35609_",
  "_35611_",
  "_35612_",
  "_35613_",
  "_36115_",
  "_36116_",
  "_36117_",
  "_36136_",
  "_36137_",
  "_36138_",
  "_36142_",
  "_36143_",
  "_36144_",
  "_36145_",
  "_36146_",
  "_36147_",
  "_36148_",
  "_36152_",
  "_36153_",
  "_36154_",
  "_36156_",
  "_36157_",
  "_36158_",
  "_36159_",
  "_36160_",
  "_36161_",
  "_36162_",
  "_36163_",
  "_36164_",
  "_36166_",
  "_36167_",
  "_36168_",
  "_36169_",
  "_36170_",
  "_36171_",
  "_36174_",
  "_36175_",
  "_36176_",
  "_36180_",
  "_36181_",
  "_36184_",
  "_36185_",
  "_36186_",
  "_36187_",
  "_36188_",
  "_36189_",
  "_36191_",
  "_36193_",
  "_36194_",
  "_36195_",
  "_36199_",
  "_36200_",
  "_36203_",
  "_36204_",
  "_36207_",
  "_36208_",
  "_36212_",
  "_36213_",
  "_36217_",
  "_36218_",
  "_36219_",
  "_36220_",
  "_36221_",
  "_36222_",
  "_36223_",
  "_36224_",
  "_36225_",
  "_36227_",
  "_36228_",
  "_36229_",
  "_36230_",
  "_36231_",
  "_36232_",
  "_36233_",
  "_36234_",
  "_36235_",
  "_36236_",
  "_36238_",
  "_36239_",
  "_36240_",
  "_36242_",
  "_36243_",
  "_36244_",
  "_36246_",
  "_36247_",
  "_36248_",
  "_36250_",
  "_36251_",
  "_36252_",
  "_36254_",
  "_36255_",
  "_36256_",
  "_36258_",
  "_36259_",
  "_36260_",
  "_36262_",
  "_36263_",
  "_36264_",
  "_36265_",
  "_36509_",
  "_36510_",
  "_36513_",
  "_36514_",
  "_36517_",
  "_36518_",
  "_36521_",
  "_36522_",
  "_36525_",
  "_36526_",
  "_36528_",
  "_36529_",
  "_36532_",
  "_36533_",
  "_36535_",
  "_36536_",
  "_36537_",
  "_36538_",
  "_36540_",
  "_36541_",
  "_36542_",
  "_36544_",
  "_36545_",
  "_36546_",
  "_36549_",
  "_36551_",
  "_36552_",
  "_36553_",
  "_44377_",
  "_44378_",
  "_44455_",
  "_44456_",
  "_44533_",
  "_44534_",
  "_44605_",
  "_44676_",
  "_44677_",
  "_44749_",
  "_44750_",
  "_44815_",
  "_44816_",
  "_44882_",
  "_44883_",
  "_46062_",
  "_46063_",
  "_46628_",
  "_46775_",
  "_46776_",
  "_46777_",
  "_46865_",
  "_46866_",
  "_46947_",
  "_47140_",
  "_47141_",
  "_47142_",
  "_47227_",
  "_47228_",
  "_47265_",
  "place2679",
]
