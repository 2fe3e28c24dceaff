; ----------------------------------------------------------------------------
; close_memory.uc  Refused: a memory operation after the access closes
; ----------------------------------------------------------------------------
; expect: a memory operation after the directory access has closed

.handler TEST GETM base=0x000 noprefetch

.start 0
        dwr   a=hh:2 b=r0 state=owned owner=core last
        mrd   type=DATA_M to=src data end
