; ----------------------------------------------------------------------------
; two_mem.uc  Refused: a memory read and write in one bundle
; ----------------------------------------------------------------------------
; expect: two memory operations in one bundle

.handler TEST PUTM base=0x000 noprefetch

.start 0
        mwr
      | mrd   type=DATA_S to=src data end
