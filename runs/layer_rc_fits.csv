run,level,layer,share_pct,c_fit_pf_um,r_fit_ohm_um
engine-full-5,stripe_engine,Metal1,4.3,1.459e-04,0.6852
engine-full-5,stripe_engine,Metal2,28.8,1.356e-04,0.4396
engine-full-5,stripe_engine,Metal3,34.4,1.782e-04,0.4400
engine-full-5,stripe_engine,Metal4,18.0,1.189e-04,0.4398
engine-full-5,stripe_engine,Metal5,14.5,1.294e-04,0.4396
engine-rc-1,stripe_engine,Metal1,4.3,1.584e-04,0.6856
engine-rc-1,stripe_engine,Metal2,29.2,1.385e-04,0.4393
engine-rc-1,stripe_engine,Metal3,34.2,1.725e-04,0.4401
engine-rc-1,stripe_engine,Metal4,18.6,1.204e-04,0.4399
engine-rc-1,stripe_engine,Metal5,13.8,1.261e-04,0.4395
top-full-1,portolan_tmo,Metal1,2.9,1.459e-04,0.6860
top-full-1,portolan_tmo,Metal2,18.6,1.332e-04,0.4396
top-full-1,portolan_tmo,Metal3,33.3,1.925e-04,0.4401
top-full-1,portolan_tmo,Metal4,15.7,1.381e-04,0.4396
top-full-1,portolan_tmo,Metal5,27.9,1.764e-04,0.4390
top-full-1,portolan_tmo,TopMetal1,1.7,1.257e-04,-0.0063
top-rc-1,portolan_tmo,Metal1,4.0,1.696e-04,0.6871
top-rc-1,portolan_tmo,Metal2,20.1,1.481e-04,0.4395
top-rc-1,portolan_tmo,Metal3,35.7,1.987e-04,0.4401
top-rc-1,portolan_tmo,Metal4,15.1,1.325e-04,0.4398
top-rc-1,portolan_tmo,Metal5,23.7,1.508e-04,0.4391
top-rc-1,portolan_tmo,TopMetal1,1.5,1.367e-04,-0.0037
top-rc-2,portolan_tmo,Metal1,4.2,1.383e-04,0.6870
top-rc-2,portolan_tmo,Metal2,20.3,1.392e-04,0.4388
top-rc-2,portolan_tmo,Metal3,35.3,1.922e-04,0.4397
top-rc-2,portolan_tmo,Metal4,14.9,1.349e-04,0.4397
top-rc-2,portolan_tmo,Metal5,23.8,1.476e-04,0.4391
top-rc-2,portolan_tmo,TopMetal1,1.5,1.351e-04,-0.0031
engine-rc-2,stripe_engine,Metal1,4.1,1.794e-04,0.6852
engine-rc-2,stripe_engine,Metal2,29.5,1.352e-04,0.4395
engine-rc-2,stripe_engine,Metal3,34.1,1.647e-04,0.4403
engine-rc-2,stripe_engine,Metal4,18.4,1.201e-04,0.4398
engine-rc-2,stripe_engine,Metal5,13.8,1.255e-04,0.4395
top-rc-3,portolan_tmo,Metal1,4.0,1.403e-04,0.6870
top-rc-3,portolan_tmo,Metal2,20.2,1.402e-04,0.4396
top-rc-3,portolan_tmo,Metal3,35.5,2.006e-04,0.4400
top-rc-3,portolan_tmo,Metal4,15.0,1.372e-04,0.4397
top-rc-3,portolan_tmo,Metal5,23.9,1.446e-04,0.4391
top-rc-3,portolan_tmo,TopMetal1,1.5,1.411e-04,-0.0044
engine-crc-1,stripe_engine,Metal1,4.4,1.784e-04,0.6852
engine-crc-1,stripe_engine,Metal2,30.1,1.402e-04,0.4395
engine-crc-1,stripe_engine,Metal3,35.0,1.639e-04,0.4400
engine-crc-1,stripe_engine,Metal4,17.5,1.118e-04,0.4399
engine-crc-1,stripe_engine,Metal5,13.0,1.254e-04,0.4396
engine-crc-1,stripe_engine,clock_nets,,0.957,
top-crc-1,portolan_tmo,Metal1,4.7,1.697e-04,0.6918
top-crc-1,portolan_tmo,Metal2,20.0,1.262e-04,0.4646
top-crc-1,portolan_tmo,Metal3,36.6,1.961e-04,0.4484
top-crc-1,portolan_tmo,Metal4,12.0,1.302e-04,0.4410
top-crc-1,portolan_tmo,Metal5,24.7,1.439e-04,0.4360
top-crc-1,portolan_tmo,TopMetal1,2.0,1.554e-04,-0.2857
top-crc-1,portolan_tmo,clock_nets,,0.825,
