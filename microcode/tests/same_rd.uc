; ----------------------------------------------------------------------------
; same_rd.uc  Refused: both slots write one register
; ----------------------------------------------------------------------------
; expect: both slots write r1

.handler TEST GETS base=0x000 noprefetch

.start 0
        ext   rd=r1 a=r0:32 len=7
      | low   rd=r1 a=r0 index end
