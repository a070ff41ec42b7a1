# Written by flow/cottontail_tr_eco/edit.tcl, and committed as signoff/cottontail_tr_eco.frozen.toml
[frozen]
start = "build/cottontail_tr/final/cottontail_tr.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9"]
except = [
    '_15998_',
    '_16036_',
    '_16037_',
    '_16039_',
    '_16040_',
    '_16041_',
    '_16042_',
    '_16043_',
    '_16044_',
    '_16045_',
    '_16046_',
    '_16047_',
    '_16048_',
    '_16049_',
    '_16050_',
    '_16053_',
    '_16054_',
    '_16055_',
    '_16057_',
    '_16058_',
    '_16060_',
    '_16063_',
    '_16064_',
    '_16065_',
    '_16066_',
    '_16078_',
    '_16081_',
    '_16082_',
    '_16086_',
    '_16090_',
    '_16092_',
    '_16093_',
    '_16094_',
    '_16095_',
    '_16096_',
    '_16097_',
    '_16098_',
    '_16099_',
    '_16100_',
    '_16103_',
    '_16104_',
    '_16105_',
    '_16106_',
    '_16107_',
    '_16109_',
    '_16110_',
    '_16111_',
    '_16114_',
    '_16118_',
    '_16122_',
    '_16123_',
    '_16125_',
    '_16128_',
    '_16130_',
    '_16131_',
    '_16132_',
    '_16133_',
    '_16134_',
    '_16135_',
    '_16136_',
    '_16137_',
    '_16138_',
    '_16140_',
    '_16141_',
    '_16142_',
    '_16143_',
    '_16144_',
    '_16145_',
    '_16146_',
    '_16147_',
    '_16148_',
    '_16149_',
    '_16150_',
    '_16151_',
    '_16152_',
    '_16154_',
    '_16156_',
    '_16157_',
    '_16159_',
    '_16160_',
    '_16161_',
    '_16163_',
    '_16164_',
    '_16167_',
    '_16168_',
    '_16169_',
    '_16173_',
    '_16174_',
    '_16178_',
    '_16180_',
    '_16182_',
    '_16183_',
    '_16184_',
    '_16185_',
    '_16188_',
    '_16189_',
    '_16190_',
    '_16191_',
    '_16194_',
    '_16195_',
    '_16196_',
    '_16197_',
    '_16198_',
    '_16199_',
    '_16200_',
    '_16201_',
    '_16202_',
    '_16203_',
    '_16204_',
    '_16205_',
    '_16206_',
    '_16207_',
    '_16208_',
    '_16209_',
    '_16211_',
    '_16212_',
    '_16213_',
    '_16214_',
    '_16215_',
    '_16216_',
    '_16217_',
    '_16218_',
    '_16219_',
    '_16220_',
    '_16221_',
    '_16222_',
    '_16223_',
    '_16224_',
    '_16225_',
    '_16226_',
    '_16227_',
    '_16228_',
    '_16229_',
    '_16230_',
    '_16231_',
    '_16232_',
    '_16233_',
    '_16235_',
    '_16236_',
    '_16237_',
    '_16238_',
    '_16239_',
    '_16240_',
    '_16243_',
    '_16244_',
    '_16245_',
    '_16246_',
    '_16247_',
    '_16248_',
    '_16251_',
    '_16252_',
    '_16253_',
    '_16254_',
    '_16255_',
    '_16257_',
    '_16258_',
    '_16259_',
    '_16260_',
    '_16261_',
    '_16262_',
    '_16263_',
    '_16264_',
    '_16266_',
    '_16268_',
    '_16270_',
    '_16272_',
    '_16274_',
    '_16276_',
    '_16280_',
    '_16281_',
    '_16282_',
    '_16283_',
    '_16284_',
    '_16285_',
    '_16287_',
    '_16288_',
    '_16289_',
    '_16290_',
    '_16291_',
    '_16292_',
    '_16294_',
    '_16295_',
    '_16299_',
    '_16300_',
    '_16301_',
    '_16302_',
    '_16303_',
    '_16304_',
    '_16305_',
    '_16306_',
    '_16307_',
    '_16308_',
    '_16309_',
    '_16310_',
    '_16311_',
    '_16312_',
    '_16313_',
    '_16314_',
    '_16315_',
    '_16316_',
    '_16317_',
    '_16318_',
    '_16320_',
    '_16321_',
    '_16322_',
    '_16323_',
    '_16324_',
    '_16325_',
    '_16326_',
    '_16327_',
    '_16328_',
    '_16330_',
    '_16331_',
    '_16332_',
    '_16334_',
    '_16335_',
    '_16336_',
    '_16337_',
    '_16338_',
    '_16339_',
    '_16340_',
    '_16341_',
    '_16344_',
    '_16345_',
    '_16346_',
    '_16347_',
    '_16348_',
    '_16349_',
    '_16350_',
    '_16351_',
    '_16352_',
    '_16353_',
    '_16354_',
    '_16356_',
    '_16357_',
    '_16358_',
    '_16360_',
    '_16361_',
    '_16362_',
    '_16363_',
    '_16364_',
    '_16365_',
    '_16366_',
    '_16367_',
    '_16368_',
    '_16369_',
    '_16370_',
    '_16371_',
    '_16372_',
    '_16373_',
    '_16374_',
    '_16375_',
    '_16376_',
    '_16377_',
    '_16379_',
    '_16380_',
    '_16634_',
    '_16635_',
    '_16636_',
    '_16637_',
    '_16638_',
    '_16639_',
    '_16640_',
    '_16641_',
    '_16642_',
    '_16644_',
    '_16645_',
    '_16647_',
    '_16648_',
    '_16650_',
    '_16651_',
    '_16653_',
    '_16654_',
    '_16655_',
    '_16656_',
    '_16657_',
    '_16658_',
    '_16659_',
    '_16660_',
    '_16661_',
    '_16662_',
    '_16664_',
    '_16665_',
    '_16667_',
    '_16668_',
    '_16670_',
    '_16671_',
    '_16672_',
    '_16673_',
    '_16674_',
    '_18783_',
    '_18784_',
    '_18785_',
    '_18786_',
    '_18787_',
    '_18788_',
    '_18789_',
    '_18790_',
    '_18791_',
    '_18792_',
    '_18793_',
    '_18794_',
    '_18795_',
    '_18796_',
    '_18797_',
    '_18798_',
    '_18799_',
    '_18800_',
    '_18801_',
    '_18922_',
    '_18923_',
    '_18924_',
    '_18925_',
    '_18926_',
    '_18927_',
    'load_slew81256',
    'load_slew81258',
    'load_slew85131',
    'load_slew85133',
    'load_slew87456',
    'load_slew87457',
    'load_slew87458',
    'load_slew87459',
    'max_length81518',
    'max_length81519',
    'max_length81520',
    'max_length81521',
    'max_length81553',
    'max_length81554',
    'max_length81556',
    'max_length81560',
    'max_length81561',
    'max_length81563',
    'max_length81566',
    'max_length81568',
    'max_length81570',
    'max_length81572',
    'max_length81573',
    'max_length81575',
    'max_length81577',
    'max_length81580',
    'max_length81582',
    'max_length81583',
    'max_length81602',
    'max_length81604',
    'max_length81605',
    'max_length81607',
    'max_length81610',
    'max_length81613',
    'max_length81614',
    'max_length81616',
    'max_length81619',
    'max_length81621',
    'max_length81623',
    'max_length81624',
    'max_length81627',
    'max_length81629',
    'max_length81631',
    'max_length81633',
    'max_length81781',
    'max_length81782',
    'max_length81783',
    'max_length81785',
    'max_length81787',
    'max_length81788',
    'max_length81789',
    'max_length81790',
    'max_length81791',
    'max_length81792',
    'max_length81793',
    'max_length81794',
    'max_length81795',
    'max_length81796',
    'max_length81797',
    'max_length81798',
    'max_length81799',
    'max_length81800',
    'max_length81801',
    'max_length81802',
    'max_length81821',
    'max_length81823',
    'max_length81826',
    'max_length81827',
    'max_length81830',
    'max_length81832',
    'max_length81834',
    'max_length81836',
    'max_length81839',
    'max_length81841',
    'max_length81844',
    'max_length81846',
    'max_length81847',
    'max_length81848',
    'max_length81849',
    'max_length81850',
    'max_length81851',
    'max_length81852',
    'max_length81853',
    'max_length81854',
    'max_length81855',
    'max_length81857',
    'max_length81860',
    'max_length81861',
    'max_length81863',
    'max_length81865',
    'max_length81866',
    'max_length81867',
    'max_length81868',
    'max_length81869',
    'max_length81870',
    'max_length81871',
    'max_length81872',
    'max_length81882',
    'max_length81884',
    'max_length81886',
    'max_length81888',
    'max_length81898',
    'max_length81899',
    'max_length81905',
    'max_length81906',
    'max_length81908',
    'max_length81912',
    'max_length81914',
    'max_length82057',
    'max_length82058',
    'max_length82059',
    'max_length82062',
    'max_length82065',
    'max_length82068',
    'max_length82072',
    'max_length82075',
    'max_length82077',
    'max_length82079',
    'max_length82088',
    'max_length82090',
    'max_length82092',
    'max_length82095',
    'max_length82098',
    'max_length82099',
    'max_length82101',
    'max_length82103',
    'max_length82104',
    'max_length82106',
    'max_length82109',
    'max_length82111',
    'max_length82113',
    'max_length82116',
    'max_length82118',
    'max_length82120',
    'max_length82123',
    'max_length82125',
    'max_length82127',
    'max_length82130',
    'max_length82132',
    'max_length82134',
    'max_length82137',
    'max_length82144',
    'max_length82146',
    'max_length82148',
    'max_length82151',
    'max_length82153',
    'max_length82156',
    'max_length82159',
    'max_length82279',
    'max_length82280',
    'max_length82282',
    'max_length82285',
    'max_length82287',
    'max_length82289',
    'max_length82291',
    'max_length82293',
    'max_length82295',
    'max_length82297',
    'max_length82299',
    'max_length82301',
    'max_length82304',
    'max_length82306',
    'max_length82308',
    'max_length82310',
    'max_length82313',
    'max_length82315',
    'max_length82316',
    'max_length82319',
    'max_length82322',
    'max_length82323',
    'max_length82325',
    'max_length82326',
    'max_length82327',
    'max_length82328',
    'max_length82329',
    'max_length82330',
    'max_length82331',
    'max_length82333',
    'max_length82336',
    'max_length82338',
    'max_length82341',
    'max_length82343',
    'max_length82345',
    'max_length82347',
    'max_length82348',
    'max_length82349',
    'max_length82350',
    'max_length82351',
    'max_length82352',
    'max_length82353',
    'max_length82355',
    'max_length82357',
    'max_length82359',
    'max_length82362',
    'max_length82364',
    'max_length82366',
    'max_length82368',
    'max_length82369',
    'max_length82370',
    'max_length82371',
    'max_length82372',
    'max_length82373',
    'max_length82374',
    'max_length82376',
    'max_length82379',
    'max_length82380',
    'max_length82383',
    'max_length82385',
    'max_length82388',
    'max_length82389',
    'max_length82391',
    'max_length82393',
    'max_length82395',
    'max_length82551',
    'max_length82552',
    'max_length82568',
    'max_length82584',
    'max_length82590',
    'max_length82595',
    'max_length82597',
    'max_length82602',
    'max_length82608',
    'max_length82611',
    'max_length82617',
    'max_length82622',
    'max_length82624',
    'max_length82629',
    'max_length82634',
    'max_length82739',
    'max_length82745',
    'max_length82748',
    'max_length82752',
    'max_length82755',
    'max_length82760',
    'max_length82763',
    'max_length82768',
    'max_length82771',
    'max_length82777',
    'max_length82780',
    'max_length82783',
    'max_length82784',
    'max_length82785',
    'max_length82786',
    'max_length82787',
    'max_length82788',
    'max_length82791',
    'max_length82798',
    'max_length82800',
    'max_length82806',
    'max_length82808',
    'max_length82812',
    'max_length82816',
    'max_length82819',
    'max_length82822',
    'max_length82828',
    'max_length82834',
    'max_length82838',
    'max_length82843',
    'max_length82849',
    'max_length82946',
    'max_length82948',
    'max_length82952',
    'max_length82954',
    'max_length82961',
    'max_length82963',
    'max_length82964',
    'max_length82971',
    'max_length82973',
    'max_length82975',
    'max_length82982',
    'max_length82984',
    'max_length82985',
    'max_length82987',
    'max_length82989',
    'max_length82992',
    'max_length82994',
    'max_length82996',
    'max_length82998',
    'max_length83000',
    'max_length83002',
    'max_length83004',
    'max_length83008',
    'max_length83010',
    'max_length83013',
    'max_length83016',
    'max_length83018',
    'max_length83021',
    'max_length83023',
    'max_length83025',
    'max_length83027',
    'max_length83031',
    'max_length83033',
    'max_length83036',
    'max_length83039',
    'max_length83041',
    'max_length83044',
    'max_length83156',
    'max_length83158',
    'max_length83160',
    'max_length83163',
    'max_length83165',
    'max_length83171',
    'max_length83173',
    'max_length83178',
    'max_length83180',
    'max_length83184',
    'max_length83186',
    'max_length83193',
    'max_length83196',
    'max_length83198',
    'max_length83201',
    'max_length83204',
    'max_length83210',
    'max_length83212',
    'max_length83218',
    'max_length83220',
    'max_length83223',
    'max_length83224',
    'max_length83225',
    'max_length83226',
    'max_length83227',
    'max_length83228',
    'max_length83229',
    'max_length83230',
    'max_length83231',
    'max_length83232',
    'max_length83233',
    'max_length83234',
    'max_length83235',
    'max_length83236',
    'max_length83239',
    'max_length83241',
    'max_length83244',
    'max_length83245',
    'max_length83246',
    'max_length83247',
    'max_length83248',
    'max_length83249',
    'max_length83250',
    'max_length83251',
    'max_length83253',
    'max_length83255',
    'max_length83258',
    'max_length83260',
    'max_length83262',
    'max_length83264',
    'max_length83266',
    'max_length83268',
    'max_length83395',
    'max_length83399',
    'max_length83404',
    'max_length83413',
    'max_length83415',
    'max_length83419',
    'max_length83420',
    'max_length83421',
    'max_length83423',
    'max_length83430',
    'max_length83432',
    'max_length83434',
    'max_length83440',
    'max_length83443',
    'max_length83445',
    'max_length83447',
    'max_length83448',
    'max_length83450',
    'max_length83452',
    'max_length83455',
    'max_length83457',
    'max_length83458',
    'max_length83460',
    'max_length83461',
    'max_length83462',
    'max_length83463',
    'max_length83464',
    'max_length83465',
    'max_length83466',
    'max_length83467',
    'max_length83468',
    'max_length83470',
    'max_length83472',
    'max_length83474',
    'max_length83476',
    'max_length83478',
    'max_length83479',
    'max_length83481',
    'max_length83483',
    'max_length83486',
    'max_length83488',
    'max_length83587',
    'max_length83591',
    'max_length83594',
    'max_length83596',
    'max_length83599',
    'max_length83601',
    'max_length83603',
    'max_length83606',
    'max_length83608',
    'max_length83610',
    'max_length83614',
    'max_length83616',
    'max_length83618',
    'max_length83620',
    'max_length83622',
    'max_length83624',
    'max_length83626',
    'max_length83628',
    'max_length83631',
    'max_length83633',
    'max_length83637',
    'max_length83639',
    'max_length83641',
    'max_length83644',
    'max_length83646',
    'max_length83648',
    'max_length83651',
    'max_length83653',
    'max_length83655',
    'max_length83658',
    'max_length83660',
    'max_length83662',
    'max_length83674',
    'max_length83676',
    'max_length83679',
    'max_length83681',
    'max_length83683',
    'max_length83685',
    'max_length83687',
    'max_length83689',
    'max_length83691',
    'max_length83693',
    'max_length83695',
    'max_length83698',
    'max_length83701',
    'max_length83703',
    'max_length83823',
    'max_length83824',
    'max_length83825',
    'max_length83826',
    'max_length83829',
    'max_length83830',
    'max_length83832',
    'max_length83833',
    'max_length83834',
    'max_length83835',
    'max_length83837',
    'max_length83840',
    'max_length83847',
    'max_length83850',
    'max_length83859',
    'max_length83861',
    'max_length83862',
    'max_length83864',
    'max_length83866',
    'max_length83868',
    'max_length83869',
    'max_length83871',
    'max_length83873',
    'max_length83875',
    'max_length83877',
    'max_length83878',
    'max_length83881',
    'max_length83882',
    'max_length83884',
    'max_length83886',
    'max_length83888',
    'max_length83891',
    'max_length83893',
    'max_length83895',
    'max_length83897',
    'max_length83906',
    'max_length83908',
    'max_length83910',
    'max_length83912',
    'max_length83915',
    'max_length83917',
    'max_length83919',
    'max_length83921',
    'max_length83923',
    'max_length83925',
    'max_length83927',
    'max_length83929',
    'max_length83931',
    'max_length83932',
    'max_length83934',
    'max_length83936',
    'max_length83937',
    'max_length83939',
    'max_length83942',
    'max_length83944',
    'max_length83946',
    'max_length83948',
    'max_length84083',
    'max_length84089',
    'max_length84109',
    'max_length84111',
    'max_length84113',
    'max_length84115',
    'max_length84126',
    'max_length84127',
    'max_length84128',
    'max_length84130',
    'max_length84132',
    'max_length84133',
    'max_length84134',
    'max_length84135',
    'max_length84136',
    'max_length84137',
    'max_length84138',
    'max_length84139',
    'max_length84140',
    'max_length84141',
    'max_length84151',
    'max_length84152',
    'max_length84153',
    'max_length84154',
    'max_length84155',
    'max_length84156',
    'max_length84157',
    'max_length84159',
    'max_length84160',
    'max_length84162',
    'max_length84164',
    'max_length84166',
    'max_length84167',
    'max_length84169',
    'max_length84171',
    'max_length84173',
    'max_length84175',
    'max_length84178',
    'max_length84180',
    'max_length84182',
    'max_length84184',
    'max_length84188',
    'max_length84190',
    'max_length84192',
    'max_length84194',
    'max_length84197',
    'max_length84199',
    'max_length84201',
    'max_length84204',
    'max_length84206',
    'max_length84208',
    'max_length84210',
    'max_length84212',
    'max_length84214',
    'max_length84218',
    'max_length84220',
    'max_length84222',
    'max_length84225',
    'rebuffer88011',
    'rebuffer88012',
    'rebuffer88023',
    'rebuffer88029',
    'rebuffer88030',
    'rebuffer88031',
    'rebuffer88037',
    'rebuffer88039',
    'rebuffer88041',
    'rebuffer88044',
    'rebuffer88045',
    'rebuffer88047',
    'rebuffer88049',
    'rebuffer88050',
    'rebuffer88051',
    'rebuffer88052',
    'rebuffer88057',
    'rebuffer88059',
    'rebuffer88063',
    'rebuffer88066',
    'rebuffer88069',
    'rebuffer88073',
    'rebuffer88076',
    'rebuffer88079',
    'rebuffer88082',
    'rebuffer88086',
    'rebuffer88088',
    'rebuffer88090',
    'rebuffer88096',
    'rebuffer88101',
    'rebuffer88102',
    'rebuffer88103',
    'rebuffer88107',
    'rebuffer88108',
    'rebuffer88111',
    'rebuffer88241',
    'rebuffer88244',
    'rebuffer88248',
    'rebuffer88253',
    'rebuffer88254',
    'rebuffer88257',
    'rebuffer88263',
    'rebuffer88264',
    'rebuffer88266',
    'rebuffer88271',
    'rebuffer88272',
    'rebuffer88276',
    'rebuffer88280',
    'rebuffer88281',
    'rebuffer88285',
    'rebuffer88290',
    'rebuffer88292',
    'rebuffer88293',
    'rebuffer88297',
    'rebuffer88298',
    'rebuffer88302',
    'rebuffer88306',
    'rebuffer88308',
    'rebuffer88311',
    'rebuffer88315',
    'rebuffer88317',
    'rebuffer88320',
    'rebuffer88325',
    'rebuffer88330',
    'rebuffer88337',
    'rebuffer88339',
    'rebuffer88341',
    'rebuffer88344',
    'rebuffer88345',
    'rebuffer88346',
    'rebuffer88350',
    'rebuffer88353',
    'rebuffer88356',
    'rebuffer88360',
    'rebuffer88362',
    'rebuffer88364',
    'rebuffer88369',
    'rebuffer88371',
    'rebuffer88372',
    'rebuffer88374',
    'rebuffer88377',
    'rebuffer88380',
    'rebuffer88532',
    'rebuffer88536',
    'rebuffer88544',
    'rebuffer88547',
    'rebuffer88549',
    'rebuffer88550',
    'rebuffer88574',
    'rebuffer88576',
    'rebuffer88595',
    'rebuffer88597',
    'rebuffer88604',
    'rebuffer88607',
    'rebuffer88619',
    'rebuffer88622',
    'rebuffer88627',
    'rebuffer88630',
    'rebuffer88741',
    'rebuffer88742',
    'rebuffer88756',
    'rebuffer88757',
    'rebuffer88766',
    'rebuffer88771',
    'rebuffer88772',
    'rebuffer88779',
    'rebuffer88813',
    'rebuffer88817',
    'rebuffer88823',
    'rebuffer88826',
    'rebuffer88830',
    'rebuffer88834',
    'rebuffer88837',
    'rebuffer88839',
    'rebuffer89017',
    'rebuffer89022',
    'rebuffer89037',
    'rebuffer89043',
    'rebuffer89048',
    'rebuffer89851',
    'rebuffer89993',
    'rebuffer90000',
    'rebuffer90001',
    'rebuffer90004',
    'rebuffer90005',
    'rebuffer90007',
    'rebuffer90013',
    'rebuffer90015',
    'rebuffer90016',
    'rebuffer90017',
    'rebuffer90018',
    'rebuffer90025',
    'rebuffer90050',
    'rebuffer90063',
    'rebuffer90082',
    'rebuffer90085',
    'rebuffer90089',
    'rebuffer90091',
    'rebuffer90106',
    'rebuffer90107',
    'rebuffer90108',
    'rebuffer90109',
    'rebuffer90110',
    'rebuffer90111',
    'rebuffer90115',
    'rebuffer90116',
    'rebuffer90117',
    'rebuffer90118',
    'rebuffer90119',
    'rebuffer90123',
    'rebuffer90124',
    'rebuffer90311',
    'rebuffer90752',
    'rebuffer90753',
    'rebuffer90754',
    'rebuffer90755',
    'rebuffer90756',
    'rebuffer90757',
    'rebuffer90758',
    'rebuffer90759',
    'rebuffer90760',
    'rebuffer90761',
    'rebuffer90762',
    'rebuffer90763',
    'rebuffer90764',
    'rebuffer90765',
    'rebuffer90766',
    'rebuffer90767',
    'rebuffer90768',
    'rebuffer90769',
    'rebuffer90770',
    'rebuffer90771',
    'rebuffer90772',
    'rebuffer90773',
    'rebuffer90774',
    'rebuffer90775',
    'rebuffer90776',
    'rebuffer90777',
    'rebuffer90778',
    'rebuffer90779',
    'rebuffer90780',
    'rebuffer90781',
    'rebuffer90782',
    'rebuffer90783',
    'rebuffer90784',
    'rebuffer90785',
    'rebuffer90798',
    'rebuffer90799',
    'rebuffer90800',
    'rebuffer90801',
    'rebuffer90802',
    'rebuffer90803',
    'rebuffer90804',
    'rebuffer90805',
    'rebuffer90814',
    'rebuffer90815',
    'rebuffer90816',
    'rebuffer90817',
    'rebuffer90818',
    'rebuffer90819',
    'rebuffer90820',
    'rebuffer90821',
    'rebuffer90822',
    'rebuffer90823',
    'rebuffer90830',
    'rebuffer90881',
    'rebuffer90882',
    'rebuffer90883',
    'rebuffer90884',
    'rebuffer90885',
    'rebuffer90886',
    'rebuffer90887',
    'rebuffer90888',
    'rebuffer90889',
    'rebuffer90890',
    'rebuffer90911',
    'rebuffer90912',
    'rebuffer90913',
    'rebuffer90929',
    'rebuffer90933',
    'rebuffer90934',
    'rebuffer90935',
    'rebuffer90936',
    'rebuffer90937',
    'rebuffer90938',
    'rebuffer90945',
    'rebuffer90946',
    'rebuffer90947',
    'rebuffer90948',
    'rebuffer90949',
    'rebuffer90950',
    'rebuffer90953',
    'rebuffer90954',
    'rebuffer90955',
    'rebuffer90956',
    'rebuffer90957',
    'rebuffer90958',
    'rebuffer90959',
    'rebuffer90960',
    'rebuffer90961',
    'rebuffer90962',
    'rebuffer90963',
    'rebuffer90964',
    'rebuffer90965',
    'rebuffer90966',
    'rebuffer90975',
    'rebuffer90976',
    'rebuffer90977',
    'rebuffer90978',
    'rebuffer90997',
    'rebuffer91029',
    'rebuffer91309',
    'rebuffer91322',
    'rebuffer91323',
    'rebuffer91387',
    'rebuffer91407',
    'rebuffer91408',
    'rebuffer91409',
    'rebuffer91410',
    'rebuffer91411',
    'rebuffer91412',
    'rebuffer91413',
    'rebuffer91414',
    'rebuffer91431',
    'rebuffer91432',
    'rebuffer91439',
    'rebuffer91440',
    'rebuffer91441',
    'rebuffer91442',
    'rebuffer91443',
    'rebuffer91444',
    'rebuffer91445',
    'rebuffer91446',
    'remap89895',
    'remap89897',
    'remap89899',
    'remap89903',
    'remap89939',
    'remap89940',
    'remap89957',
    'remap89958',
    'remap89961',
    'remap90298',
    'remap90299',
    'remap90305',
    'remap90306',
    'remap90307',
    'remap90308',
    'remap90309',
    'remap90319',
    'remap90320',
    'remap91250',
    'remap91251',
    'remap91252',
    'remap91253',
    'remap91254',
    'remap91258',
    'remap91259',
    'remap91260',
    'remap91261',
    'remap91262',
    'remap91263',
    'lane_status_reset_n$_DFF_P_',
    'u_registers.skip_count\[0\]$_DFFE_PP_',
    'u_registers.skip_count\[1\]$_DFFE_PP_',
    'u_registers.skip_count\[2\]$_DFFE_PP_',
    'u_registers.skip_count\[3\]$_DFFE_PP_',
    'u_registers.skip_count\[4\]$_DFFE_PP_',
    'u_registers.skip_count\[5\]$_DFFE_PP_',
    'u_registers.skip_count\[6\]$_DFFE_PP_',
    'u_registers.skip_count\[7\]$_DFFE_PP_',
    'u_registers.stuff_count\[0\]$_DFFE_PP_',
    'u_registers.stuff_count\[1\]$_DFFE_PP_',
    'u_registers.stuff_count\[2\]$_DFFE_PP_',
    'u_registers.stuff_count\[3\]$_DFFE_PP_',
    'u_registers.stuff_count\[4\]$_DFFE_PP_',
    'u_registers.stuff_count\[5\]$_DFFE_PP_',
    'u_registers.stuff_count\[6\]$_DFFE_PP_',
    'u_registers.stuff_count\[7\]$_DFFE_PP_',
]
reason = "The ECO removes the gates of the replaced cones, which leave the placement, and hangs its new flops on the core_clk tree as new sinks"
