; ----------------------------------------------------------------------------
; handlers.uc  Coherence handlers of the home node
; ----------------------------------------------------------------------------

; Each handler owns a window of 32 bundles from its base. Start N is at
; base + 4N, and bundles 28 to 31 of the window, behind the unused start 7,
; hold code that does not fit its start.
;
; On entry r0 holds the prefetched result: entry in bits 55:0 (sharers
; 31:0, owner 38:32, state 40:39, tag 55:41), way in bit 57, slice in
; bits 63:60. HH bits 27:2 are the header's line.

; Sustained workload
.mix GETS 1 0.50
.mix GETM 0 0.25
.mix PUTM 2 0.25

; ===========================================================================
; GETS
; ===========================================================================

.handler GETS GETS base=0x000 alloc

; Miss, invalid way free
.start 0
        dwr   a=hh:2 b=r0 tag state=shared owner=zero sharers=smask
      | mrd   type=DATA_S to=src data end

; Hit, shared
.start 1
        dwr   a=hh:2 b=r0 sharers=ones limit
      | mrd   type=DATA_S to=src data end

; Hit, owned. The write closes the directory access ahead of the
; forward, because the forward can wait for class-0 room.
.start 2
        dwr   a=hh:2 b=r0 state=busy sharers=smask last
        send  type=FWD_GETS to=core a=r0:32 reqf=src end

; Hit, busy
.start 3
        send  type=RETRY to=src end

; Miss with a victim. The victim shares the set, so the busy write goes to
; H's line at the victim's way. Its own line is built in r1 for the INV or
; RECALL that it needs.
.start 4
        send  type=RETRY to=src
      | ins   rd=r1 a=r0:60 b=hh:2 len=4
        dwr   a=hh:2 b=r0 state=busy last
      | ins   rd=r1 a=r0:41 b=r1:14 len=14
        br    to=gets_victim_shared eq a=r0:39 b=imm imm=1 len=2 cancel
      | send  type=RECALL to=core a=r0:32 b=r1:2 line=b reqf=node end

; Miss, both ways busy
.start 5
        send  type=RETRY to=src end

; Uncorrectable
.start 6
        send  type=ERROR to=src end

; INV to every victim sharer, lowest stop first. A shared entry always
; has a sharer, so its lowest set bit is in the sharer field.
.at 28
gets_victim_shared:
        low   rd=r3 a=r0 index
      | low   rd=r0 a=r0 clear
        send  type=INV to=stop a=r3 b=r1:2 line=b reqf=node
      | br    to=gets_victim_shared ne a=r0 b=imm imm=0 len=32 end

; ===========================================================================
; GETM
; ===========================================================================

.handler GETM GETM base=0x020 alloc

; Miss, invalid way free
.start 0
        dwr   a=hh:2 b=r0 tag state=owned owner=core sharers=zero
      | mrd   type=DATA_M to=src data end

; Hit, shared: DATA_M carries the number of sharer stops, and each of them
; answers R. The memory read shares the closing bundle, since none may
; follow it.
.start 1
        cnt   rd=r2 a=r0 len=32
        dwr   a=hh:2 b=r0 tag state=owned owner=core sharers=zero last
      | mrd   type=DATA_M to=src data ack b=r2
getm_inv:
        low   rd=r3 a=r0 index
      | low   rd=r0 a=r0 clear
        send  type=INV to=stop a=r3 reqf=src
      | br    to=getm_inv ne a=r0 b=imm imm=0 len=32 end

; Hit, owned
.start 2
        dwr   a=hh:2 b=r0 state=busy owner=core last
        send  type=FWD_GETM to=core a=r0:32 reqf=src end

; Hit, busy
.start 3
        send  type=RETRY to=src end

; Miss with a victim
.start 4
        send  type=RETRY to=src
      | ins   rd=r1 a=r0:60 b=hh:2 len=4
        dwr   a=hh:2 b=r0 state=busy last
      | ins   rd=r1 a=r0:41 b=r1:14 len=14
        br    to=getm_victim_shared eq a=r0:39 b=imm imm=1 len=2 cancel
      | send  type=RECALL to=core a=r0:32 b=r1:2 line=b reqf=node end

; Miss, both ways busy
.start 5
        send  type=RETRY to=src end

; Uncorrectable
.start 6
        send  type=ERROR to=src end

.at 28
getm_victim_shared:
        low   rd=r3 a=r0 index
      | low   rd=r0 a=r0 clear
        send  type=INV to=stop a=r3 b=r1:2 line=b reqf=node
      | br    to=getm_victim_shared ne a=r0 b=imm imm=0 len=32 end

; ===========================================================================
; PUTM
; ===========================================================================

.handler PUTM PUTM base=0x040

; Miss, the writeback is stale
.start 0
        send  type=WB_ACK to=src end

; Hit, shared: stale
.start 1
        send  type=WB_ACK to=src end

; Hit, owned: the entry and memory change only when the owner is R
.start 2
        dwr   a=hh:2 b=r0 tag state=invalid owner=zero sharers=zero
      | br    to=putm_stale ne a=r0:32 b=cx:32 len=7 cancel
        mwr
      | send  type=WB_ACK to=src end
putm_stale:
        send  type=WB_ACK to=src end

; Hit, busy
.start 3
        send  type=RETRY to=src end

; Miss with a victim: stale
.start 4
        send  type=WB_ACK to=src end

; Miss, both ways busy
.start 5
        send  type=RETRY to=src end

; Uncorrectable
.start 6
        send  type=ERROR to=src end

; ===========================================================================
; Responses
; ===========================================================================

; A response that finds its line in any state but busy is a protocol
; error. Its jump-table entry marks those starts, so dispatch drops the
; message and counts it in BAD_MSG without starting a handler. A drop at
; offset 6 is not counted, because the bank has counted the error.
;
; An owner's data that finds the set uncorrectable is not an error: the
; entry was lost after the forward left. The requester gets ERROR, because
; it waits for the line, and the data is dropped with the buffer.

.handler OWN_DATA_S OWN_DATA_S base=0x060 drop=0,1,2,4,5

; The owner's data goes to memory and to the requester, and both share
.start 3
        dwr   a=hh:2 b=r0 state=shared sharers=ones limit
      | mwr
        send  type=DATA_S to=req data end

; Uncorrectable
.start 6
        send  type=ERROR to=req end

.handler OWN_DATA_M OWN_DATA_M base=0x080 drop=0,1,2,4,5

; The owner field already names the requester
.start 3
        send  type=DATA_M to=req data
      | dwr   a=hh:2 b=r0 state=owned end

; Uncorrectable
.start 6
        send  type=ERROR to=req end

.handler INV_ACK INV_ACK base=0x0a0 drop=0,1,2,4,5,6

; The entry is freed when the sender's stop was its last sharer. Both
; writes leave from slot 0, so they reach the bank in order.
.start 3
        dwr   a=hh:2 b=r0 sharers=zero limit
      | br    to=inv_ack_last eq a=r0 b=cx len=32 end
inv_ack_last:
        dwr   a=hh:2 b=r0 tag state=invalid owner=zero sharers=zero end

.handler RECALL_DATA RECALL_DATA base=0x0c0 drop=0,1,2,4,5,6

.start 3
        mwr
      | dwr   a=hh:2 b=r0 tag state=invalid owner=zero sharers=zero end

