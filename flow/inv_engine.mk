inv_engine_MACROS = fakeregfile_64x64
inv_engine_BLOCKS =
inv_engine_THREADS = 8
