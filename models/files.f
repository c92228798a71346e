models/ICGx2_ASAP7_75t_R.v
models/fakeregfile_32x46.v
models/fakeregfile_64x64.v
models/fakeregfile_128x64.v
models/INVx2_ASAP7_75t_R.v
models/AO22x2_ASAP7_75t_R.v
